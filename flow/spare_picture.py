"""Spare groups, pin diodes and revision cells over the final layout"""

import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \w+ \w+)* \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
COLORS = {"macro": "#3c3c3c", "reach": "#1f5f9f", "spare": "#f7a21f", "diode": "#3fdf3f", "revision": "#ef3fef"}


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise SystemExit("spare_picture: no cell size found in the LEF files")
    return sizes


def read_def(path, sizes):
    die = None
    units = None
    cells = []
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, float(x), float(y), orient))
    if units is None or die is None or not cells:
        raise SystemExit(f"spare_picture: {path} has no units, die area or components")
    scale = 1.0 / units
    width, height = die[2] * scale, die[3] * scale
    placed = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            raise SystemExit(f"spare_picture: no size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        placed.append((name, master, x * scale, y * scale, cell_width, cell_height))
    return width, height, placed


def add_text_chunk(path, text):
    with open(path, "rb") as file:
        data = file.read()
    body = b"tEXt" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as file:
        file.write(data[:33] + chunk + data[33:])


def main():
    def_path, output, reach = sys.argv[1], sys.argv[2], float(sys.argv[3])
    width, height, placed = read_def(def_path, read_sizes(sys.argv[4:]))

    # Sort the cells into the drawn kinds
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLORS)}
    groups = {}
    counts = dict.fromkeys(COLORS, 0)
    for name, master, x, y, cell_width, cell_height in placed:
        box = db.DBox(x, y, x + cell_width, y + cell_height)
        group = re.match(r"(spare_[a-z]+_\d+)_", name)
        if master.startswith("RM_IHPSG13_"):
            kind = "macro"
        elif group:
            groups[group.group(1)] = groups.get(group.group(1), db.DBox()) + box
            continue
        elif name.startswith("pin_diode_"):
            kind = "diode"
            box = box.enlarged(6, 6)
        elif "u_revision" in name:
            kind = "revision"
            box = box.enlarged(10, 10)
        else:
            continue
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    # Draw each group and the circle it reaches
    for box in groups.values():
        top.shapes(layers["spare"]).insert(box.enlarged(4, 8))
        centre = box.center()
        circle = db.DPolygon.ellipse(db.DBox(centre.x - reach, centre.y - reach, centre.x + reach, centre.y + reach), 64)
        top.shapes(layers["reach"]).insert(circle)
    counts["spare"] = len(groups)
    if not groups:
        raise SystemExit(f"spare_picture: no spare group in {def_path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for kind, layer in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0"
        node.fill_color = int(COLORS[kind][1:], 16)
        node.frame_color = int(COLORS[kind][1:], 16)
        node.dither_pattern = 1 if kind == "reach" else 0
        view.insert_layer(view.end_layers(), node)
    outline = lay.Annotation()
    outline.p1 = db.DPoint(0, 0)
    outline.p2 = db.DPoint(width, height)
    outline.outline = lay.Annotation.OutlineBox
    outline.fmt = ""
    outline.fmt_x = ""
    outline.fmt_y = ""
    view.insert_annotation(outline)
    view.max_hier()
    view.zoom_box(db.DBox(-20, -20, width + 20, height + 20))
    view.save_image(output, 1200, int(1200 * (height + 40) / (width + 40)))
    add_text_chunk(output, f"Software\0flow/spare_picture.py (make spare-picture), from {def_path}")
    print(f"spare_picture: {counts['spare']} groups, {counts['diode']} pin diodes, {counts['revision']} revision cells, "
          f"{counts['macro']} SRAMs, {output}")


if __name__ == "__main__":
    main()
