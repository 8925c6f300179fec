import argparse
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "OUTPUT TRISTATE": "out"}
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "ANTENNA", "MUSTJOIN", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


def fail(message):
    print(f"pin_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def um(value):
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


# LEF ABSTRACT
def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S)
    if macro is None:
        fail(f"{path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if size is None:
        fail(f"{path} gives no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if origin is not None and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"{path} has an ORIGIN other than 0 0, which this table does not handle")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins[pin.group(1)] = read_pin(path, pin.group(1), pin.group(2))
    if not pins:
        fail(f"{path} holds no PIN")
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def read_pin(path, name, body):
    pin = {"direction": None, "use": "SIGNAL", "rects": []}
    layer = None
    in_port = False
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and len(words) == 1 and in_port:
            in_port = False
        elif words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:-1])
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0].startswith(PIN_STATEMENTS) and not in_port:
            pass
        elif words[0] == "CLASS" and in_port:
            pass
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port and layer is not None:
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            try:
                x1, y1, x2, y2 = (float(value) for value in values)
            except ValueError:
                fail(f"{path}: pin {name}: cannot read '{line.strip()}'")
            pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            fail(f"{path}: pin {name}: unparsed line '{line.strip()}'")
    if pin["direction"] is None:
        fail(f"{path}: pin {name} has no DIRECTION")
    if not pin["rects"]:
        fail(f"{path}: pin {name} has no RECT")
    return pin


# NETLIST PORTS
def read_netlist_ports(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if module is None:
        fail(f"{path} has no module {top}")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                              module.group(1), re.M)
    for direction, high, low, names in declarations:
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"{path}: module {top} declares no ports")
    return ports


# PIN PLACES
def touched_edges(rect, width, height):
    _, x1, y1, x2, y2 = rect
    edges = set()
    if abs(x1) < 5e-4:
        edges.add("west")
    if abs(x2 - width) < 5e-4:
        edges.add("east")
    if abs(y1) < 5e-4:
        edges.add("south")
    if abs(y2 - height) < 5e-4:
        edges.add("north")
    return edges


def place(name, pin, width, height):
    edges = set()
    on_edge = []
    for rect in pin["rects"]:
        touched = touched_edges(rect, width, height)
        if touched:
            edges |= touched
            on_edge.append(rect)
    if not edges:
        fail(f"signal pin {name} lies on no edge: " + ", ".join(
            f"{layer} ({x1}, {y1}) ({x2}, {y2})" for layer, x1, y1, x2, y2 in pin["rects"]))
    left = min(rect[1] for rect in on_edge)
    bottom = min(rect[2] for rect in on_edge)
    right = max(rect[3] for rect in on_edge)
    top = max(rect[4] for rect in on_edge)
    edge = sorted(edges, key=EDGES.index)[0]
    position = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
    layers = tuple(sorted({rect[0] for rect in pin["rects"]}))
    return {"edges": tuple(sorted(edges, key=EDGES.index)), "layers": layers, "position": position}


def split_name(name):
    bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (bit.group(1), int(bit.group(2))) if bit else (name, None)


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits):
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(f"{low}..{high}" if high > low else f"{low}" for low, high in ranges)


def pitch_of(positions):
    if len(positions) < 2:
        return ""
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    if max(steps) - min(steps) < 1e-3:
        return um(steps[0])
    return f"irregular ({um(min(steps))} to {um(max(steps))})"


def order_of(bits_by_position):
    bits = [bit for _, bit in bits_by_position]
    if len(bits) < 2:
        return ""
    if bits == sorted(bits):
        return "0 first"
    if bits == sorted(bits, reverse=True):
        return "0 last"
    return "mixed"


# TABLE ROWS
def port_rows(pins, places):
    groups = defaultdict(dict)
    for name in pins:
        if name in places:
            base, bit = split_name(name)
            groups[base][bit] = name
    rows = []
    for base, bits in groups.items():
        parts = defaultdict(list)
        for bit, name in bits.items():
            key = (places[name]["edges"], places[name]["layers"])
            parts[key].append((places[name]["position"], bit))
        spans_edges = len({edge for edges, _ in parts for edge in edges}) > 1
        spans_layers = len({layer for _, layers in parts for layer in layers}) > 1
        note = []
        if spans_edges:
            note.append("on the " + " and ".join(sorted({edge for edges, _ in parts for edge in edges},
                                                        key=EDGES.index)) + " edges")
        if spans_layers:
            note.append("on " + " and ".join(sorted({layer for _, layers in parts for layer in layers})))
        directions = {DIRECTIONS.get(pins[name]["direction"], pins[name]["direction"]) for name in bits.values()}
        for (edges, layers), members in parts.items():
            members.sort()
            member_bits = [bit for _, bit in members]
            if None in member_bits:
                port = base
            elif len(parts) == 1:
                port = f"{base}[{min(member_bits)}..{max(member_bits)}]" if len(member_bits) > 1 else f"{base}[{member_bits[0]}]"
            else:
                port = f"{base}[{bit_ranges(member_bits)}]"
            rows.append({
                "group": base,
                "port": port,
                "direction": ", ".join(sorted(directions)),
                "width": len(members),
                "edges": edges,
                "layers": layers,
                "first": members[0][0],
                "last": members[-1][0],
                "pitch": pitch_of([position for position, _ in members]),
                "order": "" if None in member_bits else order_of(members),
                "note": "group " + ", ".join(note) if note else "",
            })
    rows.sort(key=lambda row: (EDGES.index(row["edges"][0]), row["first"]))
    return rows


def check_rows(rows, places):
    # Every edge and layer of a group shows in its rows, and a split group says so.
    shown = defaultdict(set)
    for row in rows:
        shown[row["group"]] |= {(edge, layer) for edge in row["edges"] for layer in row["layers"]}
    for name, where in places.items():
        base, _ = split_name(name)
        for pair in ((edge, layer) for edge in where["edges"] for layer in where["layers"]):
            if pair not in shown[base]:
                fail(f"pin {name} is on the {pair[0]} edge on {pair[1]}, which the table does not show")
    for group, pairs in shown.items():
        spanning = len({edge for edge, _ in pairs}) > 1 or len({layer for _, layer in pairs}) > 1
        if spanning and not all(row["note"] for row in rows if row["group"] == group):
            fail(f"port group {group} spans edges or layers and the table does not say so")


# SUPPLY STRAPS
def supply_rows(pins, width, height):
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        rects = pin["rects"]
        extents = defaultdict(int)
        reached = set()
        for rect in rects:
            extents[(rect[1], rect[3])] += 1
            reached |= touched_edges(rect, width, height)
        centres = sorted((rect[2] + rect[4]) / 2 for rect in rects)
        widths = sorted({round(min(rect[3] - rect[1], rect[4] - rect[2]), 3) for rect in rects})
        rows.append({
            "net": name,
            "use": pin["use"].lower(),
            "count": len(rects),
            "layers": sorted({rect[0] for rect in rects}),
            "widths": widths,
            "y": (centres[0], centres[-1]),
            "extents": sorted(extents.items(), key=lambda item: -item[1]),
            "reached": sorted(reached, key=EDGES.index),
            "west_gap": min(rect[1] for rect in rects),
            "east_gap": width - max(rect[3] for rect in rects),
        })
    return rows


# DOCUMENT
def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell) if str(cell) else
                         ("   * -" if index == 0 else "     -"))
    return lines


def paragraph(text):
    # Literals are kept on one line.
    text = re.sub(r"``[^`]+``", lambda literal: literal.group(0).replace(" ", "\0"), text)
    return [line.replace("\0", " ") for line in textwrap.wrap(text, 78)] + [""]


def write_document(path, title, design, abstract, run, width, height, rows, supplies):
    counts = defaultdict(int)
    for row in rows:
        for edge in row["edges"]:
            for layer in row["layers"]:
                counts[(edge, layer)] += row["width"]
    total = sum(row["width"] for row in rows)
    spanning = any(row["note"] for row in rows)
    lines = [
        f".. Generated by scripts/pin_table.py from the LEF abstract {abstract}.",
        "   make pin-table rebuilds it after make handoff. Do not edit by hand.",
        "",
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        f"The LEF abstract of ``{design}`` ({um(width)} x {um(height)} um) has {total} signal pins "
        f"on its edges and its supply pins on met5. This page is generated by scripts/pin_table.py "
        f"from the abstract of {run}, and ``make pin-table`` rebuilds it. Every port of the hand-off "
        f"netlist has a pin of the same direction. The ports and their timing are specified in "
        f"*SCPPM decoder block: ports and registers*.")
    lines += ["Signal pins", "-----------", ""]
    lines += paragraph(
        "Positions are pin centres in um, measured from the west end of the north and south edges "
        "and from the south end of the west and east edges. A bus is one row, and its order tells "
        "whether bit 0 is the first or the last pin along the edge.")
    header = ["Port", "Dir", "Width", "Edge", "Layer", "First (um)", "Last (um)", "Pitch (um)", "Bit order"]
    table = []
    for row in rows:
        cells = [f"``{row['port']}``", row["direction"], row["width"], ", ".join(row["edges"]),
                 ", ".join(row["layers"]), um(row["first"]), um(row["last"]), row["pitch"], row["order"]]
        if spanning:
            cells.append(row["note"])
        table.append(cells)
    if spanning:
        header.append("Note")
    lines += list_table(header, table)
    lines += ["", "Pins by edge and layer:", ""]
    for edge in EDGES:
        for layer in sorted({layer for where, layer in counts if where == edge}):
            lines.append(f"- {edge}, {layer}: {counts[(edge, layer)]}")
    lines.append("")
    if not spanning:
        lines += ["No port group spans two edges or two layers.", ""]

    lines += ["Supply pins", "-----------", ""]
    lines += paragraph(
        "Each supply pin is a set of straps that run east and west across the block. The y range "
        "gives the centres of the lowest and the highest strap, and the x extent each length with "
        "its number of straps.")
    header = ["Net", "Use", "Straps", "Layer", "Width (um)", "y range (um)", "x extent (um)", "Edges reached"]
    table = []
    for supply in supplies:
        extents = ", ".join(f"{um(left)} to {um(right)} ({count})" for (left, right), count in supply["extents"])
        table.append([supply["net"], supply["use"], supply["count"], ", ".join(supply["layers"]),
                      ", ".join(um(width) for width in supply["widths"]),
                      f"{um(supply['y'][0])} to {um(supply['y'][1])}", extents,
                      ", ".join(supply["reached"]) or "none"])
    lines += list_table(header, table)
    lines.append("")
    unreached = [supply for supply in supplies if not supply["reached"]]
    if unreached:
        west = min(supply["west_gap"] for supply in unreached)
        east = min(supply["east_gap"] for supply in unreached)
        lines += paragraph(
            f"No strap reaches the outline in the abstract. The longest straps end {um(west)} um "
            f"inside the west edge and {um(east)} um inside the east edge, and the chip's met5 "
            f"must reach in that far to join them.")
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--run", default="the current build", help="the run that made the abstract")
    parser.add_argument("--title", help="document title")
    arguments = parser.parse_args()

    design, width, height, pins = read_abstract(arguments.abstract)
    ports = read_netlist_ports(arguments.netlist, design)

    # LEF AGAINST NETLIST
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    if missing:
        fail(f"ports of module {design} in {arguments.netlist} missing from {arguments.abstract} "
             f"({len(missing)} of {len(ports)}): {', '.join(missing[:8])}")
    extra = sorted(set(signals) - set(ports))
    if extra:
        fail(f"signal pins of {arguments.abstract} that are no port of module {design} "
             f"({len(extra)}): {', '.join(extra[:8])}")
    wrong = [name for name in ports
             if DIRECTIONS.get(signals[name]["direction"]) != {"input": "in", "output": "out", "inout": "inout"}[ports[name]]]
    if wrong:
        fail(f"pins whose direction differs from the netlist ({len(wrong)}): {', '.join(wrong[:8])}")

    places = {name: place(name, pin, width, height) for name, pin in signals.items()}
    rows = port_rows(signals, places)
    check_rows(rows, places)
    supplies = supply_rows(pins, width, height)
    if not supplies:
        fail(f"{arguments.abstract} has no supply pins")
    title = arguments.title or f"{design}: pins of the LEF abstract"
    write_document(arguments.output, title, design, arguments.abstract, arguments.run, width, height, rows, supplies)

    summary = defaultdict(int)
    for name, where in places.items():
        summary[(where["edges"], where["layers"])] += 1
    print(f"pin_table: {len(signals)} signal pins in {len(rows)} rows, all {len(ports)} netlist ports present; "
          + ", ".join(f"{'+'.join(edges)} {'+'.join(layers)} {count}" for (edges, layers), count in sorted(summary.items())))
    for supply in supplies:
        print(f"pin_table: {supply['net']} {supply['count']} straps on {', '.join(supply['layers'])}, "
              f"edges reached: {', '.join(supply['reached']) or 'none'}")
    print(f"pin_table: wrote {arguments.output}")


if __name__ == "__main__":
    main()
