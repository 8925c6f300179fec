#!/usr/bin/env python3
import argparse
import difflib
import os
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")
PIN_ATTRIBUTES = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE")
SIDES = ("reference", "checked")


class AbstractError(Exception):
    pass


def number(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise AbstractError(f"'{text}' is no number")


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def show_shape(shape):
    layer, kind, mask, points = shape
    coordinates = " ".join(show(value) for value in points)
    return f"{' '.join(layer)} {kind}{f' MASK {mask}' if mask else ''} {coordinates}"


# LEF READING
# Statements of a PIN block are split at ';', except PORT and the END that closes it.
def statements(lines):
    words = []
    for number_of_line, line in lines:
        for word in line.split("#", 1)[0].split():
            words.append((number_of_line, word))
    index = 0
    while index < len(words):
        line, word = words[index]
        if word in ("PORT", "END"):
            yield line, [word]
            index += 1
            continue
        end = index
        while end < len(words) and words[end][1] != ";":
            end += 1
        if end == len(words):
            raise AbstractError(f"line {line}: statement '{' '.join(w for _, w in words[index:])}' has no ';'")
        yield line, [w for _, w in words[index:end]]
        index = end + 1


def read_shape(line, words, layer):
    kind = words[0]
    values = words[1:]
    mask = ""
    if values[:1] == ["MASK"]:
        mask = values[1]
        values = values[2:]
    if layer is None:
        raise AbstractError(f"line {line}: {kind} before any LAYER")
    points = [number(value) for value in values]
    if kind == "RECT":
        if len(points) != 4:
            raise AbstractError(f"line {line}: RECT with {len(points)} values")
        x1, y1, x2, y2 = points
        points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    elif len(points) < 6 or len(points) % 2:
        raise AbstractError(f"line {line}: POLYGON with {len(points)} values")
    return (layer, kind, mask, tuple(points))


def read_pin(name, lines):
    pin = {"attributes": {"USE": "SIGNAL"}, "ports": []}
    port = None
    layer = None
    for line, words in statements(lines):
        keyword = words[0]
        if keyword == "PORT" and port is None:
            port = []
            layer = None
        elif keyword == "END" and port is not None:
            pin["ports"].append(tuple(sorted(port)))
            port = None
        elif port is None and keyword in PIN_ATTRIBUTES:
            pin["attributes"][keyword] = " ".join(words[1:])
        # Antenna figures follow the wiring inside the block, so they are read but not compared.
        elif port is None and (keyword.startswith("ANTENNA") or keyword == "PROPERTY"):
            pass
        elif port is not None and keyword == "LAYER":
            layer = tuple(words[1:])
        elif port is not None and keyword == "CLASS":
            pin["attributes"]["PORT CLASS"] = " ".join(words[1:])
        elif port is not None and keyword in ("RECT", "POLYGON") and "ITERATE" not in words:
            port.append(read_shape(line, words, layer))
        else:
            raise AbstractError(f"line {line}: pin {name}: unparsed statement '{' '.join(words)}'")
    if port is not None:
        raise AbstractError(f"pin {name}: PORT without END")
    if "DIRECTION" not in pin["attributes"]:
        raise AbstractError(f"pin {name} has no DIRECTION")
    if not any(pin["ports"]):
        raise AbstractError(f"pin {name} has no shape")
    return pin


def read_abstract(path, macro):
    try:
        with open(path) as source:
            text = source.read().splitlines()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")
    abstract = {"path": path, "units": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    problems = []
    inside = False
    found = False
    index = 0
    while index < len(text):
        words = text[index].split("#", 1)[0].split()
        index += 1
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            abstract["units"] = words[2]
        elif words[0] == "MACRO":
            inside = words[1:2] == [macro]
            found = found or inside
        elif not inside:
            continue
        elif words == ["END", macro]:
            inside = False
        elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
            abstract["size"] = (number(words[1]), number(words[3]))
        elif words[0] == "ORIGIN" and len(words) == 4:
            abstract["origin"] = (number(words[1]), number(words[2]))
        elif words[0] == "OBS":
            while index < len(text) and text[index].split("#", 1)[0].split() != ["END"]:
                index += 1
            if index == len(text):
                problems.append("OBS without END")
            index += 1
        elif words[0] == "PIN":
            name = words[1] if len(words) == 2 else " ".join(words[1:])
            start = index
            while index < len(text) and text[index].split("#", 1)[0].split() != ["END", name]:
                if text[index].split()[:1] == ["PIN"] or text[index].split()[:2] == ["END", macro]:
                    break
                index += 1
            if index == len(text) or text[index].split("#", 1)[0].split() != ["END", name]:
                problems.append(f"line {start}: PIN {name} has no END {name}")
                continue
            body = [(number_of_line + 1, text[number_of_line]) for number_of_line in range(start, index)]
            index += 1
            if name in abstract["pins"]:
                problems.append(f"line {start}: PIN {name} is given twice")
                continue
            try:
                abstract["pins"][name] = read_pin(name, body)
            except AbstractError as error:
                problems.append(str(error))
    if not found:
        problems.append(f"no MACRO {macro}")
    elif abstract["size"] is None:
        problems.append(f"MACRO {macro} gives no SIZE")
    if found and not abstract["pins"] and not problems:
        problems.append(f"MACRO {macro} holds no PIN")
    if problems:
        raise AbstractError(f"{path}: " + f"\n{path}: ".join(problems))
    return abstract


# PLACES ON THE OUTLINE
# Shapes are given from the ORIGIN, so the outline starts at minus the origin.
def outline(abstract):
    width, height = abstract["size"]
    x_origin, y_origin = abstract["origin"]
    return -x_origin, -y_origin, width - x_origin, height - y_origin


def box(shape):
    points = shape[3]
    xs, ys = points[0::2], points[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def edge_places(abstract):
    left, bottom, right, top = outline(abstract)
    places = {}
    loose = []
    for name, pin in abstract["pins"].items():
        if pin["attributes"]["USE"] in SUPPLY_USES:
            continue
        spans = defaultdict(list)
        for port in pin["ports"]:
            for shape in port:
                x1, y1, x2, y2 = box(shape)
                if x1 == left:
                    spans["west"].append((y1, y2))
                if x2 == right:
                    spans["east"].append((y1, y2))
                if y1 == bottom:
                    spans["south"].append((x1, x2))
                if y2 == top:
                    spans["north"].append((x1, x2))
        if not spans:
            loose.append(name)
        places[name] = {edge: (min(low for low, _ in span) + max(high for _, high in span)) / 2
                        for edge, span in spans.items()}
    return places, loose


# Pins at one position on an edge are ordered by name, and the summary counts them.
def edge_orders(places):
    orders = {edge: [] for edge in EDGES}
    for name, edges in places.items():
        for edge, position in edges.items():
            orders[edge].append((position, name))
    shared = {edge: sum(count for count in Counter(position for position, _ in members).values() if count > 1)
              for edge, members in orders.items()}
    return {edge: [name for _, name in sorted(members)] for edge, members in orders.items()}, shared


# COMPARISON
def compare(reference, checked, report):
    differences = []

    def differ(text):
        differences.append(text)
        report(f"compare_pins: FAIL {text}")

    if reference["units"] != checked["units"]:
        differ(f"units: DATABASE MICRONS {reference['units']} in the reference, {checked['units']} checked")
    for label, key, joint in (("SIZE", "size", " BY "), ("ORIGIN", "origin", " ")):
        if reference[key] != checked[key]:
            differ(f"outline: {label} {joint.join(show(v) for v in reference[key])} in the reference, "
                   f"{joint.join(show(v) for v in checked[key])} checked")

    places = {}
    orders = {}
    shared = {}
    for side, abstract in zip(SIDES, (reference, checked)):
        places[side], loose = edge_places(abstract)
        if loose:
            loose.sort()
            differ(f"{len(loose)} signal pins on no edge of the outline in the {side} abstract: "
                   + ", ".join(loose[:8]) + (", ..." if len(loose) > 8 else ""))
        orders[side], shared[side] = edge_orders(places[side])

    reference_pins = reference["pins"]
    checked_pins = checked["pins"]
    for name in sorted(set(reference_pins) | set(checked_pins)):
        if name not in checked_pins:
            differ(f"pin {name}: in the reference only ({where(name, reference_pins, places['reference'])})")
            continue
        if name not in reference_pins:
            differ(f"pin {name}: in the checked abstract only ({where(name, checked_pins, places['checked'])})")
            continue
        old, new = reference_pins[name], checked_pins[name]
        for key in sorted(set(old["attributes"]) | set(new["attributes"])):
            if old["attributes"].get(key) != new["attributes"].get(key):
                differ(f"pin {name}: {key} {old['attributes'].get(key, '(none)')} in the reference, "
                       f"{new['attributes'].get(key, '(none)')} checked")
        if len(old["ports"]) != len(new["ports"]):
            differ(f"pin {name}: {len(old['ports'])} PORT in the reference, {len(new['ports'])} checked")
        if sorted(old["ports"]) != sorted(new["ports"]):
            old_shapes = Counter(shape for port in old["ports"] for shape in port)
            new_shapes = Counter(shape for port in new["ports"] for shape in port)
            for shape in sorted(old_shapes - new_shapes):
                differ(f"pin {name}: shape {show_shape(shape)} in the reference only")
            for shape in sorted(new_shapes - old_shapes):
                differ(f"pin {name}: shape {show_shape(shape)} in the checked abstract only")
            if old_shapes == new_shapes:
                differ(f"pin {name}: the same shapes grouped into other PORTs")
        old_edges, new_edges = sorted(places["reference"].get(name, {})), sorted(places["checked"].get(name, {}))
        if old_edges and new_edges and old_edges != new_edges:
            differ(f"pin {name}: on the {' and '.join(old_edges)} edge in the reference, "
                   f"on the {' and '.join(new_edges)} edge checked")

    # Order along each edge, over the pins that both abstracts place on it
    for edge in EDGES:
        old_order, new_order = orders["reference"][edge], orders["checked"][edge]
        common = set(old_order) & set(new_order)
        old_common = [name for name in old_order if name in common]
        new_common = [name for name in new_order if name in common]
        if old_common != new_common:
            first = next(index for index, (a, b) in enumerate(zip(old_common, new_common)) if a != b)
            differ(f"{edge} edge: pin order differs at place {first + 1} of {len(common)}: "
                   f"{', '.join(old_common[first:first + 3])} in the reference, "
                   f"{', '.join(new_common[first:first + 3])} checked")
    return differences, orders, shared


def where(name, pins, places):
    layers = sorted({" ".join(shape[0]) for port in pins[name]["ports"] for shape in port})
    edges = sorted(places.get(name, {}))
    return ", ".join(filter(None, [" and ".join(edges) + " edge" if edges else "", ", ".join(layers)]))


# PIN TABLES
# Both tables come from scripts/pin_table.py with the same title and run text, so only the
# generated comment that names the abstract may differ, and it is left out.
def table_body(path):
    lines = open(path).read().splitlines()
    while lines and (lines[0].startswith("..") or lines[0].startswith("   ")):
        lines.pop(0)
    return lines


def compare_tables(arguments, directory, report):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pin_table.py")
    tables = {}
    problems = []
    for side, abstract, netlist in zip(SIDES, (arguments.reference, arguments.checked),
                                       (arguments.reference_netlist, arguments.netlist)):
        netlist = netlist or os.path.join(os.path.dirname(abstract), f"{arguments.macro}.v")
        output = os.path.join(directory, f"pins_{side}.rst")
        if os.path.exists(output):
            os.remove(output)
        result = subprocess.run([sys.executable, script, abstract, netlist, output,
                                 "--run", "the release under comparison",
                                 "--title", f"{arguments.macro}: pins of the LEF abstract"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(output):
            message = (result.stderr.strip().splitlines() or ["no message"])[-1]
            problems.append(f"pin table: the {side} table could not be made from {abstract} and {netlist}: {message}")
            continue
        tables[side] = table_body(output)
    for problem in problems:
        report(f"compare_pins: FAIL {problem}")
    if problems:
        return problems
    difference = list(difflib.unified_diff(tables["reference"], tables["checked"], "reference", "checked",
                                           lineterm=""))
    with open(os.path.join(directory, "pins_table.diff"), "w") as output:
        output.write("\n".join(difference) + ("\n" if difference else ""))
    if not difference:
        report(f"compare_pins: pin tables: equal, {len(tables['reference'])} lines")
        return []

    # Each changed line is shown with the first cell of its table row.
    changed = []
    matcher = difflib.SequenceMatcher(None, tables["reference"], tables["checked"], autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        for sign, lines, start, end in (("-", tables["reference"], old_start, old_end),
                                        ("+", tables["checked"], new_start, new_end)):
            for index in range(start, end):
                row = next((lines[above][7:] for above in range(index, -1, -1)
                            if lines[above].startswith("   * - ")), "")
                changed.append(f"{sign} {lines[index].strip()}" + (f"  (row {row})" if row else ""))
    report(f"compare_pins: FAIL pin tables: {len(changed)} lines differ")
    for line in changed[:12]:
        report(f"  {line}")
    if len(changed) > 12:
        report(f"  ... {len(changed) - 12} more in {os.path.join(directory, 'pins_table.diff')}")
    return [f"pin tables: {len(changed)} lines differ"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF abstract of the reference release")
    parser.add_argument("checked", help="LEF abstract to check against it")
    parser.add_argument("--macro", default="scppm_decoder")
    parser.add_argument("--reference-netlist", help="netlist for the reference pin table, by default beside its LEF")
    parser.add_argument("--netlist", help="netlist for the checked pin table, by default beside its LEF")
    parser.add_argument("--tables", help="folder for the two pin tables and their difference")
    arguments = parser.parse_args()

    abstracts = {}
    for side, path in zip(SIDES, (arguments.reference, arguments.checked)):
        try:
            abstracts[side] = read_abstract(path, arguments.macro)
        except AbstractError as error:
            for line in str(error).splitlines():
                print(f"compare_pins: FAIL {side}: {line}")
    if len(abstracts) < 2:
        print("compare_pins: FAIL the abstracts could not be compared")
        return 1
    reference, checked = abstracts["reference"], abstracts["checked"]
    print(f"compare_pins: reference {arguments.reference}, {len(reference['pins'])} pins")
    print(f"compare_pins: checked {arguments.checked}, {len(checked['pins'])} pins")

    differences, orders, shared = compare(reference, checked, print)

    if arguments.tables:
        os.makedirs(arguments.tables, exist_ok=True)
        differences += compare_tables(arguments, arguments.tables, print)
    else:
        with tempfile.TemporaryDirectory() as directory:
            differences += compare_tables(arguments, directory, print)

    # SUMMARY
    width, height = reference["size"]
    state = "equal" if reference["size"] == checked["size"] and reference["origin"] == checked["origin"] else "differs"
    print(f"compare_pins: outline {show(width)} x {show(height)} um in the reference, "
          f"{' x '.join(show(v) for v in checked['size'])} um checked: {state}")
    for edge in EDGES:
        old, new = orders["reference"][edge], orders["checked"][edge]
        state = "same pins in the same order" if old == new else "differs"
        ties = ", ".join(f"{shared[side][edge]} {side} pins share a position" for side in SIDES if shared[side][edge])
        print(f"compare_pins: {edge} edge: {len(old)} pins in the reference, {len(new)} checked: {state}"
              + (f" ({ties})" if ties else ""))
    supplies = sorted(name for name, pin in reference["pins"].items() if pin["attributes"]["USE"] in SUPPLY_USES)
    shapes = sum(len(port) for pin in reference["pins"].values() for port in pin["ports"])
    print(f"compare_pins: {len(reference['pins'])} reference pins ({len(supplies)} supply: {', '.join(supplies)}), "
          f"{shapes} shapes; antenna figures are not compared")
    if differences:
        print(f"compare_pins: FAIL {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print("compare_pins: PASS pins, directions, uses, shapes, outline, edge order and pin tables equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
