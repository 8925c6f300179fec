#!/usr/bin/env python3
"""Usage: channel_use.py ROUTED.def ROUTE.guide MACRO.lef..."""

import re
import sys

CUTS = (25, 90, 240, 390, 540, 660)
PITCH = {"met2": 0.46, "met4": 0.92}
SHARE = {"met2": 1.0, "met4": 0.75}
ROTATED = {"E", "W", "FE", "FW"}


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        for line in open(name):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def placed_macros(def_file, sizes):
    units = 1000.0
    die = None
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [float(v) / units for v in re.findall(r"-?\d+", line)]
            die = values[:4]
        else:
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ROTATED:
                    width, height = height, width
                x = float(match.group(3)) / units
                y = float(match.group(4)) / units
                macros.append((match.group(1), x, y, x + width, y + height))
        if line.startswith("NETS"):
            break
    return die, macros


def channels(die, macros, margin):
    middle = (die[1] + die[3]) / 2
    rows = {}
    for name, x1, y1, x2, y2 in macros:
        rows.setdefault("north" if (y1 + y2) / 2 > middle else "south", []).append((x1, y1, x2, y2, name))
    result = []
    for row, members in sorted(rows.items()):
        members.sort()
        low = min(m[1] for m in members)
        high = max(m[3] for m in members)
        edges = [(die[0] + margin, "edge")]
        for x1, _, x2, _, name in members:
            edges.append((x1, name))
            edges.append((x2, name))
        edges.append((die[2] - margin, "edge"))
        for index in range(0, len(edges), 2):
            (west, west_name), (east, east_name) = edges[index], edges[index + 1]
            if east - west > 1.0:
                result.append((row, west_name, east_name, west, east, low, high))
    return result


def crossings(guide_file, channel_list):
    counts = {}
    net = None
    for line in open(guide_file):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in ("(", ")"):
            net = fields[0]
            continue
        if len(fields) != 5 or fields[4] not in PITCH:
            continue
        x1, y1, x2, y2 = (int(v) / 1000.0 for v in fields[:4])
        for index, (row, _, _, west, east, low, high) in enumerate(channel_list):
            if x2 <= west or x1 >= east:
                continue
            for cut in CUTS:
                y = low + cut if row == "north" else high - cut
                if y1 < y < y2:
                    counts.setdefault((index, cut, fields[4]), set()).add(net)
    return counts


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    sizes = macro_sizes(sys.argv[3:])
    die, macros = placed_macros(sys.argv[1], sizes)
    if die is None or not macros:
        sys.exit("channel_use: no die area or no macros in " + sys.argv[1])
    channel_list = channels(die, macros, margin=10.0)
    counts = crossings(sys.argv[2], channel_list)
    print("Nets on met2 / met4 at cuts %s um from the band, and use of both layers at the first"
          % ", ".join(str(c) for c in CUTS))
    for index, (row, west_name, east_name, west, east, _, _) in enumerate(channel_list):
        width = east - west
        # A quarter of met4 is reserved; straps are not taken off, so the use is a lower bound
        tracks = {layer: width / PITCH[layer] * SHARE[layer] for layer in PITCH}
        cells = []
        for cut in CUTS:
            cells.append("%3d/%-3d" % tuple(len(counts.get((index, cut, layer), ())) for layer in ("met2", "met4")))
        first = sum(len(counts.get((index, CUTS[0], layer), ())) for layer in PITCH)
        print("%-5s %-12s %-12s %6.1f um  tracks %3.0f/%-3.0f  %s  %3.0f%%"
              % (row, west_name.split(".")[0], east_name.split(".")[0], width, tracks["met2"], tracks["met4"],
                 " ".join(cells), 100.0 * first / sum(tracks.values())))


if __name__ == "__main__":
    main()
