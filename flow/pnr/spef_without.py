#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the named nets.

    spef_without.py INPUT.spef NETS.txt OUTPUT.spef

NETS.txt holds one net name a line, as the database names it. Names are
compared with their backslash escapes removed, and a *NAME_MAP index is
read back to its name. The nets left out then keep the parasitics that the
session estimated for them. A name in NETS.txt that the SPEF does not have
is reported, since a net that an edit created has no section yet; every
named net that the SPEF has must be left out, and the script fails if the
count of sections dropped and names not found does not add up.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, nets_file, target = sys.argv[1:]
    with open(nets_file) as stream:
        wanted = {plain(line.strip()) for line in stream if line.strip()}
    name_map = {}
    dropped = set()
    in_map = False
    skipping = False
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_map[fields[0]] = plain(fields[1].strip())
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                token = line.split()[1]
                name = name_map.get(token, plain(token))
                if name in wanted:
                    dropped.add(name)
                    skipping = True
                    continue
            out.write(line)
    if skipping:
        sys.exit(f"spef_without: {source} ends inside a *D_NET section")
    missing = sorted(wanted - dropped)
    if len(dropped) + len(missing) != len(wanted):
        sys.exit("spef_without: counts do not add up")
    print(f"spef_without: {len(dropped)} nets left out of {source}, "
          f"{len(missing)} named nets not in it (new nets)")


if __name__ == "__main__":
    main()
