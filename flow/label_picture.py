"""Placement density picture with the regions labelled"""

import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

BIN_SIZE = 50.0
COLORS = ["#1f3fbf", "#2f6fdf", "#3f9fdf", "#3fbf9f", "#5fcf5f", "#afd73f", "#efd72f", "#f7a21f", "#ef5f1f", "#cf1f1f"]
MACRO_COLOR = "#3c3c3c"


def read_labels(path):
    boxes = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"label_picture: cannot read '{line.strip()}' in {path}")
            boxes[fields[0]] = [float(value) for value in fields[1:]]
    if "die" not in boxes or len(boxes) < 2:
        raise SystemExit(f"label_picture: {path} has no die or no region")
    return boxes


def read_density(path):
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file]
    if not lines or not lines[0].startswith("density map, 50.0 um bins"):
        raise SystemExit(f"label_picture: {path} is no density map of 50 um bins")
    rows = lines[1:]
    for row in rows:
        if len(row) != len(rows[0]) or any(char not in "#0123456789" for char in row):
            raise SystemExit(f"label_picture: cannot read '{row}' in {path}")
    return rows


def add_text_chunk(path, text):
    with open(path, "rb") as file:
        data = file.read()
    body = b"tEXt" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as file:
        file.write(data[:33] + chunk + data[33:])


def main():
    density, labels, output = sys.argv[1:4]
    rows = read_density(density)
    boxes = read_labels(labels)
    die = boxes.pop("die")
    width = die[2] - die[0]
    height = die[3] - die[1]

    # Draw one layer for each tenth of density and one for the macros
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density")
    layers = {char: layout.layer(index + 1, 0) for index, char in enumerate("0123456789#")}
    for row_index, row in enumerate(rows):
        y1 = (len(rows) - 1 - row_index) * BIN_SIZE
        for column, char in enumerate(row):
            x1 = column * BIN_SIZE
            box = db.DBox(x1, y1, min(x1 + BIN_SIZE, width), min(y1 + BIN_SIZE, height))
            top.shapes(layers[char]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("ruler-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for char, layer in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0"
        color = MACRO_COLOR if char == "#" else COLORS[int(char)]
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    # Draw each label across its region
    for name, (x1, y1, x2, y2) in boxes.items():
        annotation = lay.Annotation()
        middle = (y1 + y2) / 2
        inset = 0.15 * (x2 - x1)
        annotation.p1 = db.DPoint(x1 + inset, middle)
        annotation.p2 = db.DPoint(x2 - inset, middle)
        annotation.fmt = name.replace("_", " ")
        annotation.style = lay.Annotation.StyleArrowBoth
        annotation.outline = lay.Annotation.OutlineDiag
        annotation.main_position = lay.Annotation.PositionCenter
        annotation.main_xalign = lay.Annotation.AlignCenter
        annotation.main_yalign = lay.Annotation.AlignBottom
        view.insert_annotation(annotation)
        print(f"label_picture: {annotation.fmt} at {x1:.0f} to {x2:.0f} um")

    view.max_hier()
    view.zoom_box(db.DBox(-20, -20, width + 20, height + 20))
    view.save_image(output, 1200, int(1200 * (height + 40) / (width + 40)))
    add_text_chunk(output, f"Software\0flow/picture.tcl and flow/label_picture.py (make picture), from {density}")
    print(f"label_picture: {output}")


if __name__ == "__main__":
    main()
