#!/usr/bin/env python3
"""Splice the wiring of some nets from one DEF into another of the same design.

The NETS entries of the listed nets are taken from the routed DEF and replace the
entries of the same nets in the base DEF. Every other line of the base DEF is kept as
it is. Each listed net must be in both, with the same pins, and routed in the first.
"""
import re
import sys


def net_entries(lines):
    """Start and end line of every NETS entry, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"^NETS\s+\d+\s*;", stripped):
            inside = True
            continue
        if stripped.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        if stripped.startswith("- "):
            start = number
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, number)
            start = None
    return entries


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_routes.py BASE.def ROUTED.def NETS_FILE OUT.def")
    base_file, routed_file, nets_file, out_file = sys.argv[1:]
    with open(nets_file) as handle:
        names = [line.split("\t")[0].strip() for line in handle if line.strip()]
    with open(base_file) as handle:
        base = handle.readlines()
    with open(routed_file) as handle:
        routed = handle.readlines()
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in names:
        escaped = re.sub(r"([\[\]$])", r"\\\1", name)
        key = next((k for k in (name, escaped) if k in base_entries and k in routed_entries), None)
        if key is None:
            sys.exit(f"splice_routes: net {name} is not in both DEF files")
        base_start, base_end = base_entries[key]
        routed_start, routed_end = routed_entries[key]
        base_text = "".join(base[base_start:base_end + 1])
        routed_text = "".join(routed[routed_start:routed_end + 1])
        if pins(base_text) != pins(routed_text):
            sys.exit(f"splice_routes: net {name} has other pins in the routed DEF")
        if "ROUTED" not in routed_text:
            sys.exit(f"splice_routes: net {name} has no wiring in the routed DEF")
        if "ROUTED" in base_text:
            sys.exit(f"splice_routes: net {name} is still wired in the base DEF")
        replacements[base_start] = (base_end, routed[routed_start:routed_end + 1])

    with open(out_file, "w") as out:
        number = 0
        while number < len(base):
            if number in replacements:
                end, text = replacements[number]
                out.writelines(text)
                number = end + 1
            else:
                out.write(base[number])
                number += 1
    print(f"splice_routes: wiring of {len(replacements)} nets taken from {routed_file}")


if __name__ == "__main__":
    main()
