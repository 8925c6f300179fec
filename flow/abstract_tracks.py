import re
import sys

import klayout.db as db

DBU = 1000


def read_tracks(path):
    tracks = {"macros": []}
    for line in open(path):
        key, *values = line.split()
        if key == "macro":
            tracks["macros"].append([float(value) for value in values])
        elif key == "layer":
            tracks["layer"] = values[0]
        elif key == "clearance":
            tracks["clearance"] = float(values[0])
        elif key == "tracks":
            tracks["tracks"] = [float(value) for value in values]
    return tracks


def box(x1, y1, x2, y2):
    return db.Box(round(x1 * DBU), round(y1 * DBU), round(x2 * DBU), round(y2 * DBU))


def main(raw_lef, tracks_file, out_lef, supply_layer):
    tracks = read_tracks(tracks_file)
    text = open(raw_lef).read()

    # OBSTRUCTIONS ON THE RESERVED LAYER
    obs = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    if obs is None:
        sys.exit(f"abstract_tracks: {raw_lef} has no OBS section")
    section = obs.group(1)
    layer = re.search(rf"(\n\s*LAYER {tracks['layer']} ;\n)(.*?)(?=\n\s*LAYER |\Z)", section, re.S)
    if layer is None:
        sys.exit(f"abstract_tracks: {raw_lef} has no {tracks['layer']} obstruction")
    rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", layer.group(2))
    blocked = db.Region()
    for rect in rects:
        blocked.insert(box(*[float(value) for value in rect]))
    top = blocked.bbox().top / DBU
    bottom = blocked.bbox().bottom / DBU

    # OPENINGS
    # Each reserved track stays open for a chip wire at its least width and spacing,
    # across the block but over the macros, whose own metal is there.
    clearance = tracks["clearance"]
    openings = db.Region()
    for x in tracks["tracks"]:
        openings.insert(box(x - clearance, bottom, x + clearance, top))
    macros = db.Region()
    for macro in tracks["macros"]:
        macros.insert(box(*macro))
    openings -= macros
    kept = (blocked - openings).decompose_trapezoids_to_region()

    indent = re.match(r"\s*", layer.group(2)).group(0)
    lines = [f"{indent}RECT {b.left / DBU:.3f} {b.bottom / DBU:.3f} {b.right / DBU:.3f} {b.top / DBU:.3f} ;"
             for b in (polygon.bbox() for polygon in kept.each())]
    section = section.replace(layer.group(2), "\n".join(lines), 1)

    # SUPPLY LAYER
    # The block's only shapes there are its supply straps, which stand as pins. The
    # writer obstructs the layer over their whole extent, which would take it from the chip.
    supply = re.search(rf"\n\s*LAYER {supply_layer} ;\n.*?(?=\n\s*LAYER |\Z)", section, re.S)
    if supply is None:
        sys.exit(f"abstract_tracks: {raw_lef} has no {supply_layer} obstruction to open")
    section = section[:supply.start()] + section[supply.end():]
    if not re.search(rf"PORT\s+LAYER {supply_layer} ;", text):
        sys.exit(f"abstract_tracks: {raw_lef} has no supply pin on {supply_layer}")

    text = text[:obs.start(1)] + section + text[obs.end(1):]
    open(out_lef, "w").write(text)
    print(f"abstract_tracks: {len(tracks['tracks'])} reserved {tracks['layer']} tracks opened, "
          f"{len(rects)} obstructions became {len(lines)}, {supply_layer} left to the supply pins")


if __name__ == "__main__":
    main(*sys.argv[1:])
