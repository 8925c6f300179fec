import argparse
import re
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# North edge over the AHB channel, between u_ext_ram2 and u_ext_ram3
DEFAULT_WINDOW = (1420.0, 1676.0, 1560.0, 1786.0)

PIN_NAME = 1
LEGEND_HEIGHT = 88
FONT = "DejaVu-Sans"

OBSTRUCTION_COLOR = "#c3c9d1"
OPENING_COLOR = "#1a9641"
VDD_COLOR = "#d7301f"
VSS_COLOR = "#2b4c9b"
PIN_COLORS = {"met2": "#f08c00", "met3": "#8e44ad", "met4": "#000000"}


def fail(message):
    print(f"abstract_picture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def track_rules(tech_lef, layer):
    try:
        text = re.sub(r"#.*", "", open(tech_lef).read())
    except OSError as error:
        fail(f"cannot read {tech_lef}: {error}")
    section = re.search(rf"\nLAYER {layer}\b(.*?)\nEND {layer}\b", text, re.S)
    if section is None:
        fail(f"{tech_lef} has no layer {layer}")
    rules = {}
    for key in ("PITCH", "OFFSET", "WIDTH"):
        value = re.search(rf"\b{key}\s+([\d.]+)", section.group(1))
        if value is None:
            fail(f"{tech_lef} gives no {key} for {layer}")
        rules[key.lower()] = float(value.group(1))
    spacing = re.search(r"\bSPACING\s+([\d.]+)", section.group(1)) \
        or re.search(r"\bSPACINGTABLE\b.*?\bWIDTH\s+[\d.]+\s+([\d.]+)", section.group(1), re.S)
    if spacing is None:
        fail(f"{tech_lef} gives no spacing for {layer}")
    rules["spacing"] = float(spacing.group(1))
    return rules


def read_abstract(path, tech_lef):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_lef]
    options.lefdef_config.pin_property_name = PIN_NAME
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    macros = [cell for cell in layout.each_cell() if not cell.bbox().empty()]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros with geometry, expected one")
    return layout, macros[0]


def shapes_on(layout, cell, name):
    index = layout.find_layer(name)
    return [] if index is None else list(cell.shapes(index).each())


def region_on(layout, cell, name):
    return db.Region([shape.box for shape in shapes_on(layout, cell, name) if shape.is_box()]
                     + [shape.polygon for shape in shapes_on(layout, cell, name) if not shape.is_box()])


def edge_marker(box, outline, length, least):
    # Pins are drawn longer and wider than they are, so that a pin 0.14 um wide shows.
    middle = box.center()
    if box.top >= outline.top or box.bottom <= outline.bottom:
        half = max(box.width(), least) // 2
        if box.top >= outline.top:
            return db.Box(middle.x - half, outline.top - length, middle.x + half, outline.top)
        return db.Box(middle.x - half, outline.bottom, middle.x + half, outline.bottom + length)
    half = max(box.height(), least) // 2
    if box.left <= outline.left:
        return db.Box(outline.left, middle.y - half, outline.left + length, middle.y + half)
    if box.right >= outline.right:
        return db.Box(outline.right - length, middle.y - half, outline.right, middle.y + half)
    return box.enlarged(least // 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    parser.add_argument("--window", nargs=4, type=float, default=DEFAULT_WINDOW,
                        metavar=("X1", "Y1", "X2", "Y2"), help="um from the block origin")
    parser.add_argument("--layer", default="met4")
    parser.add_argument("--period", type=int, default=4, help="one reserved track in this many")
    parser.add_argument("--width", type=int, default=1000, help="pixels")
    arguments = parser.parse_args()

    rules = track_rules(arguments.tech_lef, arguments.layer)
    layout, cell = read_abstract(arguments.abstract, arguments.tech_lef)
    dbu = layout.dbu
    outline = cell.bbox()
    window = db.DBox(*arguments.window).to_itype(dbu)
    inside = window & outline
    if inside.empty():
        fail(f"window {arguments.window} lies outside the block {outline.to_dtype(dbu)}")

    # RESERVED TRACK OPENINGS
    # An opening must clear a chip wire of least width at least spacing on both sides.
    obstruction = region_on(layout, cell, f"{arguments.layer}.OBS")
    if obstruction.is_empty():
        fail(f"{arguments.abstract} has no {arguments.layer} obstruction")
    blocked = obstruction + region_on(layout, cell, f"{arguments.layer}.PIN")
    clearance = round((rules["width"] / 2 + rules["spacing"]) / dbu)
    pitch = round(rules["pitch"] * arguments.period / dbu)
    offset = round(rules["offset"] / dbu)
    first = -(-(inside.left - offset) // pitch)
    last = (inside.right - offset) // pitch
    openings = db.Region()
    open_tracks = 0
    from_edge = 0
    for track in range(first, last + 1):
        x = offset + track * pitch
        corridor = db.Region(db.Box(x - clearance, inside.bottom, x + clearance, inside.top))
        pieces = [piece for piece in (corridor - blocked).merged().each()
                  if piece.bbox().width() >= 2 * clearance]
        open_tracks += bool(pieces)
        for piece in pieces:
            openings.insert(piece)
            if piece.bbox().top == outline.top or piece.bbox().bottom == outline.bottom:
                from_edge += 1

    # Open space off the reserved tracks would let the chip route over block wiring.
    free = (db.Region(inside) - blocked - openings.sized(1)).merged()
    stray = [piece for piece in free.each()
             if min(piece.bbox().width(), piece.bbox().height()) >= 2 * clearance]

    summary = (f"{open_tracks} of {last - first + 1} reserved {arguments.layer} tracks open in the window, "
               f"{openings.count()} openings, {from_edge} from the block edge")
    print(f"abstract_picture: window {inside.to_dtype(dbu)} um, {summary}, {len(stray)} openings off the reserved tracks")
    if open_tracks == 0:
        fail(f"no open reserved {arguments.layer} track in the window {inside.to_dtype(dbu)}")

    # DRAWING LAYERS
    scale = window.width() / arguments.width
    clip = db.Region(window)
    drawn = [(obstruction & clip, OBSTRUCTION_COLOR), (openings, OPENING_COLOR)]
    for net, color in (("VDD", VDD_COLOR), ("VSS", VSS_COLOR)):
        straps = db.Region([shape.box for shape in shapes_on(layout, cell, "met5.PIN")
                            if shape.property(PIN_NAME) == net])
        drawn.append((straps & clip, color))
    labels = []
    pin_layers = {}
    for name, color in PIN_COLORS.items():
        markers = db.Region()
        for shape in shapes_on(layout, cell, f"{name}.PIN"):
            if shape.box.overlaps(window):
                least = round((5 if name == arguments.layer else 1) * scale)
                marker = edge_marker(shape.box, outline, round(26 * scale), least)
                markers.insert(marker)
                if name == arguments.layer:
                    labels.append((f"{shape.property(PIN_NAME)}, {name} pin", marker))
        drawn.append((markers, color))
        pin_layers[name] = markers.count()
        if markers.count() and name != arguments.layer:
            labels.append((f"{markers.count()} {name} pins", markers.bbox()))
    frame = db.Region(outline) - db.Region(outline.enlarged(-round(1.5 * scale)))
    drawn.append((frame & clip, "#000000"))

    for number, (region, color) in enumerate(drawn):
        cell.shapes(layout.insert_layer(db.LayerInfo(1000 + number, 0))).insert(region)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.select_cell(cell.cell_index(), index)
    view.max_hier()
    view.clear_layers()
    # Later entries of the layer list are drawn over earlier ones.
    for number, (region, color) in enumerate(drawn):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{1000 + number}/0@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    height = round(arguments.width * window.height() / window.width())

    # LEGEND
    # Names of pins on the reserved layer go beside their markers, the key into a strip below.
    command = ["-font", FONT, "-pointsize", "17", "-undercolor", "#ffffff"]
    for text, box in labels:
        left = round((box.left - window.left) / scale)
        right = round((box.right - window.left) / scale)
        top = round((window.top - box.top) / scale)
        bottom = round((window.top - box.bottom) / scale)
        if box.top >= outline.top:
            x, y = left, bottom + 20
        elif box.bottom <= outline.bottom:
            x, y = left, top - 6
        elif box.left <= outline.left:
            x, y = right + 6, bottom
        else:
            x, y = left - 6 - round(9.6 * len(text)), bottom
        command += ["-fill", "#000000", "-annotate", f"+{max(x, 0)}+{max(y, 16)}", f" {text} "]
    command += ["(", "-size", f"{arguments.width}x{LEGEND_HEIGHT}", "xc:#ffffff", "-pointsize", "17"]
    rows = [[(OBSTRUCTION_COLOR, f"{arguments.layer} obstruction"),
             (OPENING_COLOR, f"open reserved {arguments.layer} track"),
             (VDD_COLOR, "met5 VDD strap"), (VSS_COLOR, "met5 VSS strap")],
            [(color, f"{name} pin") for name, color in PIN_COLORS.items() if pin_layers.get(name)]]
    for row, entries in enumerate(rows):
        x = 10
        top = 8 + 27 * row
        for color, text in entries:
            command += ["-fill", color, "-draw", f"rectangle {x},{top} {x + 20},{top + 16}",
                        "-fill", "#000000", "-annotate", f"+{x + 28}+{top + 15}", text]
            x += 48 + round(9.6 * len(text))
    bar = round(10 / (scale * dbu))
    command += ["-fill", "#000000", "-draw", f"rectangle {x},{top + 6} {x + bar},{top + 10}",
                "-annotate", f"+{x + bar + 8}+{top + 15}", "10 um",
                "-annotate", f"+{x + bar + 76}+{top + 15}", "(pins drawn longer than they are)"]
    command += ["-annotate", "+10+78",
                f"Window x {window.left * dbu:.2f} to {window.right * dbu:.2f} um, "
                f"y {window.bottom * dbu:.2f} to {window.top * dbu:.2f} um. "
                f"{open_tracks} of {last - first + 1} reserved {arguments.layer} tracks open.",
                ")", "-append"]

    # IMAGE
    with tempfile.TemporaryDirectory() as folder:
        drawing = os.path.join(folder, "drawing.png")
        view.save_image_with_options(drawing, arguments.width, height, 0, 1, 0, window.to_dtype(dbu), False)
        try:
            subprocess.run(["convert", drawing] + command + ["-colors", "16", "-strip", f"PNG8:{arguments.output}"], check=True)
        except (OSError, subprocess.CalledProcessError) as error:
            fail(f"legend: {error}")
    print(f"abstract_picture: wrote {arguments.output}, {arguments.width} x {height + LEGEND_HEIGHT} px")


if __name__ == "__main__":
    main()
