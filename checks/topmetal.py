# TopMetal check of the final GDS

import json
import os
import sys

import klayout.db as kdb

TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_MAP = os.path.join(TECH, "sg13g2.map")
RULES = os.path.join(TECH, "drc", "rule_decks", "sg13g2_tech_default.json")


def layer_numbers(name):
    """Return {purpose: (layer, datatype)} of one layer in the kit's stream map."""
    numbers = {}
    with open(LAYER_MAP) as file:
        for line in file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise SystemExit(f"cannot run: unparsed line in {LAYER_MAP}: {line.rstrip()}")
            pair = (int(fields[2]), int(fields[3]))
            if fields[0] == name:
                numbers[fields[1]] = pair
            elif fields[0] == "NAME" and fields[1].split("/")[0] == name:
                numbers["NAME"] = pair
    drawing = [pair for purpose, pair in numbers.items() if "NET" in purpose.split(",")]
    if len(drawing) != 1:
        raise SystemExit(f"cannot run: {LAYER_MAP} gives no single drawing layer for {name}")
    return numbers


class Report:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def line(self, text=""):
        print(text)
        self.lines.append(text)

    def miss(self, text):
        self.misses += 1
        self.line(f"MISS: {text}")

    def table(self, header, rows):
        self.line("| " + " | ".join(header) + " |")
        self.line("|" + " --- |" * len(header))
        for row in rows:
            self.line("| " + " | ".join(str(value) for value in row) + " |")
        self.line()


def metal(layout, top, numbers):
    """Merge the metal of one layer, pins and fill included, over the whole hierarchy."""
    region = kdb.Region()
    for purpose, (layer, datatype) in numbers.items():
        if purpose == "NAME" or "LEFOBS" in purpose:
            continue
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += kdb.Region(top.begin_shapes_rec(index))
    return region.merged()


def wide_line_spacing(region, space, width, run, dbu):
    """Find places where a line wider than width runs beside another for over run, closer than space.

    Returns (spacing, run length, x, y) for each place, in microns.
    """
    half = int(round(width / 2 / dbu))
    wide = region.sized(-half).sized(half) & region
    wide_edges = wide.edges()
    pairs = region.space_check(int(round(space / dbu)), False, kdb.Region.Projection, None, None, None, False)
    places = []
    for pair in pairs.each():
        beside = 0.0
        for edge in (pair.first, pair.second):
            coincident = kdb.Edges([edge]) & wide_edges
            beside = max(beside, coincident.length() * dbu)
        if beside > run:
            box = pair.bbox()
            places.append((pair.distance() * dbu, beside, box.center().x * dbu, box.center().y * dbu))
    return places


def straps(region, dbu):
    """Describe the rectangles of a layer by direction, with widths and the gaps between neighbours."""
    upright = []
    flat = []
    other = 0
    for polygon in region.each():
        if not polygon.is_box():
            other += 1
            continue
        box = polygon.bbox()
        if box.height() >= box.width():
            upright.append((box.left * dbu, box.right * dbu, box.bottom * dbu, box.top * dbu))
        else:
            flat.append((box.bottom * dbu, box.top * dbu, box.left * dbu, box.right * dbu))
    rows = []
    for name, boxes in (("north-south", upright), ("east-west", flat)):
        if not boxes:
            continue
        boxes.sort()
        widths = sorted({round(high - low, 3) for low, high, _, _ in boxes})
        gaps = []
        pitches = []
        for (low, high, start, end), (next_low, next_high, next_start, next_end) in zip(boxes, boxes[1:]):
            if min(end, next_end) > max(start, next_start):
                gaps.append(round(next_low - high, 3))
                pitches.append(round(next_low - low, 3))
        rows.append((name, len(boxes), " ".join(f"{value:g}" for value in widths),
                     f"{min(gaps):g}" if gaps else "-", " ".join(f"{value:g}" for value in sorted(set(pitches))) or "-"))
    return rows, other


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: topmetal.py GDS REPORT")
    gds, report_file = sys.argv[1:]
    if not os.path.isfile(gds):
        raise SystemExit(f"cannot run: {gds} does not exist")
    report = Report()

    # Read the kit's layers and rule
    with open(RULES) as file:
        rules = json.load(file)["drc_rules"]
    try:
        space, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    except KeyError as missing:
        raise SystemExit(f"cannot run: {RULES} has no rule {missing}")
    top_metal1 = layer_numbers("TopMetal1")
    top_metal2 = layer_numbers("TopMetal2")

    # Read the layout
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"cannot run: {gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    report.line(f"layout: {gds}, top cell {top.name}")
    report.line(f"TM2.bR: {space:g} um between lines where one is wider than {width:g} um and they run side by side "
                f"for over {run:g} um")
    report.line()

    # Count every shape on TopMetal2
    report.line("## TopMetal2")
    rows = []
    total = 0
    for purpose, (layer, datatype) in sorted(top_metal2.items(), key=lambda item: item[1]):
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
        total += count
        rows.append((f"{layer}/{datatype}", purpose, count))
    report.table(("layer", "purpose", "shapes"), rows)
    if total:
        report.miss(f"{total} shapes on TopMetal2, which belongs to the chip")

    # Measure TM2.bR on whatever TopMetal2 holds
    places = wide_line_spacing(metal(layout, top, top_metal2), space, width, run, dbu)
    for distance, beside, x, y in places[:10]:
        report.line(f"TopMetal2 lines {distance:.3f} um apart beside a wide line for {beside:.1f} um at {x:.1f} {y:.1f}")
    report.line(f"TopMetal2 places closer than TM2.bR allows: {len(places)}")
    if places:
        report.miss(f"{len(places)} places break TM2.bR on TopMetal2")
    report.line()

    # Describe the TopMetal1 straps
    report.line("## TopMetal1")
    region = metal(layout, top, top_metal1)
    rows, other = straps(region, dbu)
    if not rows:
        report.miss("no TopMetal1 straps, so the block has no supply pins for the chip's grid")
    report.table(("direction", "straps", "widths um", "least gap um", "pitches um"), rows)
    report.line(f"TopMetal1 shapes that are not rectangles: {other}")
    places = wide_line_spacing(region, space, width, run, dbu)
    report.line(f"TopMetal1 places closer than TM2.bR would allow: {len(places)}")
    report.line()

    # Write the report
    if report.misses:
        report.line(f"check-topmetal: FAIL, {report.misses} miss{'es' if report.misses > 1 else ''}")
    else:
        report.line("check-topmetal: PASS")
    os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
    with open(report_file, "w") as file:
        file.write("\n".join(report.lines) + "\n")
    print(f"report in {report_file}")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
