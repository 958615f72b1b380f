# ==========================================================================
# gds.py : stream a routed DEF with the cell layouts
# ==========================================================================
# klayout -zz -r gds.py -rd def_file=FILE.def -rd top=NAME -rd out=FILE.gds
#   -rd lefs="BLOCK.lef ..." -rd block_gds="BLOCK.gds ..."

import glob
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths in the technology file count from the DEF's folder, which would
# drop every via of a DEF streamed from elsewhere. They are given in full.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
gds_files = []
for flavour in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    gds_files.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
lef_files += [path for path in lefs.split() if path]  # noqa: F821
gds_files += [path for path in block_gds.split() if path]  # noqa: F821
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]

for path in options.lefdef_config.lef_files + gds_files:
    if not os.path.exists(path):
        print(f"ERROR: missing {path}")
        sys.exit(2)

# Routed design, cells emptied
layout = db.Layout()
layout.read(os.path.abspath(def_file), options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Cell layouts
for path in gds_files:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top)  # noqa: F821
streamed_top.copy_tree(top_cell)

# The register files are abstract views with no layout of their own.
errors = 0
allowed_empty = re.compile(r"fakeregfile_.*")
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

streamed.write(out)  # noqa: F821
print(f"streamed {out} with {streamed.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
