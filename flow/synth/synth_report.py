#!/usr/bin/env python3
# ===========================================================================
# synth_report.py : cell, flop and area summary of a netlist
# ===========================================================================
import json
import os
import re
import sys
from pathlib import Path

level, outdir = sys.argv[1], Path(sys.argv[2])
stat = json.loads((outdir / f"{level}.synth.stat.json").read_text())
counts = next(iter(stat["modules"].values()))["num_cells_by_type"]

# cell areas from the Liberty that synthesis read
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
areas = {}
for lib in [*(outdir / "liberty").glob("*.lib"), *platform.glob("fakeregfile_*.lib")]:
    for cell, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?area\s*:\s*([\d.]+)", lib.read_text(), re.S):
        areas.setdefault(cell, float(area))


def total(test):
    chosen = [cell for cell in counts if test(cell)]
    return sum(counts[cell] for cell in chosen), sum(counts[cell] * areas.get(cell, 0.0) for cell in chosen)


cells, cell_area = total(lambda cell: "_ASAP7_75t_" in cell)
flops, flop_area = total(lambda cell: re.match(r"(DFF|SDF)", cell))
gates, _ = total(lambda cell: cell.startswith("ICG"))
buffers, _ = total(lambda cell: re.match(r"(BUF|INV|HB)", cell))
ties, _ = total(lambda cell: cell.startswith("TIE"))
macros, macro_area = total(lambda cell: cell.startswith("fakeregfile"))
blocks, _ = total(lambda cell: cell.startswith("fbwc_"))
flavours = {name: total(lambda cell, end=end: cell.endswith(end))[0]
            for name, end in (("RVT", "_75t_R"), ("LVT", "_75t_L"), ("SLVT", "_75t_SL"))}

print(f"{'level':<28} {level}")
print(f"{'standard cells':<28} {cells}")
print(f"{'  buffers and inverters':<28} {buffers}")
print(f"{'  ties':<28} {ties}")
print(f"{'  flops':<28} {flops}")
print(f"{'  clock gates':<28} {gates}")
for name, count in flavours.items():
    print(f"{'  ' + name:<28} {count} ({100.0 * count / max(cells, 1):.1f}%)")
print(f"{'standard-cell area (um2)':<28} {cell_area:.1f}")
print(f"{'  flop area (um2)':<28} {flop_area:.1f}")
print(f"{'macros':<28} {macros}")
print(f"{'macro area (um2)':<28} {macro_area:.1f}")
print(f"{'hardened blocks':<28} {blocks}")
