#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets named in a list."""

import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without.py NETS_FILE IN.spef OUT.spef")
    nets_file, source, target = sys.argv[1:]
    with open(nets_file) as handle:
        wanted = {line.split("\t")[0].strip() for line in handle if line.strip()}

    names = {}
    dropped = set()
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        section = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS"):
                section = "nets"
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = unescape(fields[1].strip())
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, unescape(key))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    missing = wanted - dropped
    print(f"spef_without: {len(dropped)} nets left out of {source}, {len(missing)} not in it: {' '.join(sorted(missing))}")


if __name__ == "__main__":
    main()
