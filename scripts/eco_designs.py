#!/usr/bin/env python3
# ==========================================================================
# eco_designs.py : design files of a revision tree
# ==========================================================================
import json
import os
import sys


# A path that names a file of the tree is moved into it. Documents and
# constraints, which the tree does not copy, stay on the project's root.
def rewrite(value, tree):
    if isinstance(value, str):
        if value and not os.path.isabs(value) and os.path.isfile(os.path.join(tree, value)):
            return os.path.join(tree, value)
        return value
    if isinstance(value, list):
        return [rewrite(item, tree) for item in value]
    if isinstance(value, dict):
        return {key: rewrite(item, tree) for key, item in value.items()}
    return value


def main():
    if len(sys.argv) != 2:
        print("usage: scripts/eco_designs.py TREE", file=sys.stderr)
        return 2
    tree = os.path.normpath(sys.argv[1])
    folder = os.path.join(tree, "designs")
    names = sorted(name for name in os.listdir(folder) if name.endswith(".json"))
    if not names:
        print(f"eco_designs: no design files in {folder}", file=sys.stderr)
        return 1
    for name in names:
        path = os.path.join(folder, name)
        with open(path) as stream:
            design = json.load(stream)
        with open(path, "w") as stream:
            json.dump(rewrite(design, tree), stream, indent=2)
            stream.write("\n")
        print(f"eco_designs: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
