import sys

import klayout.db as db

# The router can't see a contact that the cell's GDS holds and its LEF leaves out, and
# a via beside one merges with it into a contact longer than the kit allows (ct.1_b).
# Each line names the master and the contact's box in nm, in the cell's coordinates.
MCON = (67, 44)


def lef_contacts(path):
    contacts = {}
    macro = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            contacts[macro] = set()
            layer = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
        elif macro and words[0] == "LAYER":
            layer = words[1]
        elif macro and words[0] == "RECT" and layer == "mcon":
            contacts[macro].add(tuple(round(float(value) * 1000) for value in words[1:5]))
    return contacts


def main():
    lef_path, gds_path, output_path = sys.argv[1:4]
    contacts = lef_contacts(lef_path)
    if not contacts:
        sys.exit(f"hidden_contacts: no macro in {lef_path}")

    layout = db.Layout()
    layout.read(gds_path)
    layer = layout.layer(*MCON)
    scale = round(layout.dbu * 1000)

    lines = []
    for name in sorted(contacts):
        cell = layout.cell(name)
        if cell is None:
            continue
        for shape in cell.shapes(layer).each():
            box = shape.bbox()
            rect = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
            if rect not in contacts[name]:
                lines.append("%s %d %d %d %d" % ((name,) + rect))

    with open(output_path, "w") as output:
        output.write("".join(line + "\n" for line in lines))
    print(f"hidden_contacts: {len(lines)} contacts in {len({line.split()[0] for line in lines})} masters")


if __name__ == "__main__":
    main()
