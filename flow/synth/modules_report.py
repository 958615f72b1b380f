#!/usr/bin/env python3
# ===========================================================================
# modules_report.py : cells by module from a Yosys stat report
# ===========================================================================
"""Usage: modules_report.py LEVEL.modules.txt [LEVEL.modules.txt of another run]"""

import re
import sys


def read_stat(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
        name = match.group(1)
        if name == "design":
            continue
        cells = {}
        for line in match.group(2).splitlines():
            entry = re.match(r"\s+(\d+)\s{3}(\S+)$", line)
            if entry:
                cells[entry.group(2)] = int(entry.group(1))
        modules[name] = cells
    if not modules:
        sys.exit(f"modules_report: no module statistics in {path}")
    return modules


def plain_name(name, seen):
    if not name.startswith("$paramod"):
        return name
    base = name.split("\\")[-1] if "$paramod$" in name else name.split("\\")[1]
    settings = []
    for key, value in re.findall(r"\\(\w+)=s?\d+'([01]+)", name):
        settings.append(f"{key}={int(value, 2)}")
    label = f"{base} ({', '.join(settings)})" if settings else base
    seen[label] = seen.get(label, 0) + 1
    return label if seen[label] == 1 else f"{label} #{seen[label]}"


def totals(modules):
    children = {name for cells in modules.values() for name in cells if name in modules}
    roots = [name for name in modules if name not in children]
    if len(roots) != 1:
        sys.exit(f"modules_report: expected one top module, found {roots}")
    instances = {name: 0 for name in modules}
    own = {name: sum(n for cell, n in cells.items() if cell not in modules) for name, cells in modules.items()}

    def walk(name, count):
        instances[name] += count
        for cell, n in modules[name].items():
            if cell in modules:
                walk(cell, count * n)

    walk(roots[0], 1)
    seen = {}
    return {plain_name(name, seen): (instances[name], own[name]) for name in modules}


runs = [totals(read_stat(path)) for path in sys.argv[1:]]
if not runs:
    sys.exit(__doc__)
names = sorted(runs[0], key=lambda name: -runs[0][name][0] * runs[0][name][1])
header = f"{'Module':<34} {'Instances':>9} {'Cells each':>10} {'Cells':>8}" + "".join(f" {'Cells, run ' + str(i + 2):>13}" for i in range(len(runs) - 1))
print(header)
for name in names:
    count, each = runs[0][name]
    line = f"{name:<34} {count:>9,} {each:>10,} {count * each:>8,}"
    for other in runs[1:]:
        other_count, other_each = other.get(name, (0, 0))
        line += f" {other_count * other_each:>13,}"
    print(line)
print(f"{'Total':<34} {'':>9} {'':>10} {sum(c * e for c, e in runs[0].values()):>8,}" + "".join(f" {sum(c * e for c, e in other.values()):>13,}" for other in runs[1:]))
