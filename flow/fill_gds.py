# Activ and GatPoly fill and no-fill markers of the final GDS

import argparse
import re
import sys
import time

import klayout.db as kdb

FILL = 22
NO_FILL = 23
ACTIV = 1
GATPOLY = 5
BOUNDARY = (189, 4)

# No-fill markers over the outline
# GatPoly gets none, since GFil.i allows at most 400 by 400 um, and TopMetal2 is filled by the chip.
NO_FILL_LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

# Fill rules of the kit, in um
# Every fill shape keeps 1.1 um from every other. That covers AFil.b (0.42 um in the main deck, 1.0 um in the
# kit's rule table) and GFil.c (0.8 um), and keeps GatPoly fill off Activ fill, so GFil.j never applies.
ACTIV_WIDTH = (1.0, 5.0)  # AFil.a1, AFil.a
GATPOLY_WIDTH = (0.7, 5.0)  # GFil.b, GFil.a
FILL_TO_FILL = 1.1
OUTLINE_MARGIN = 1.1  # AFil.c and GFil.d held inside the outline
INSTANCE_MARGIN = 1.1

# Spacing from fill to drawn layers: {fill layer: {(layer, datatype): (um, rule)}}
# Fill stays out of NWell, nBuLay and PWell:block altogether, so the enclosure forms of AFil.d and AFil.j never
# apply.
KEEP_OUT = {
    ACTIV: {(1, 0): (0.42, "AFil.c1"), (6, 0): (1.1, "AFil.c"), (5, 0): (1.1, "AFil.c"),
            (31, 0): (1.0, "AFil.d"), (32, 0): (1.0, "AFil.d"), (26, 0): (1.0, "AFil.e"),
            (46, 21): (1.5, "AFil.i")},
    GATPOLY: {(1, 0): (1.1, "GFil.d"), (5, 0): (1.1, "GFil.d"), (6, 0): (1.1, "GFil.d"), (14, 0): (1.1, "GFil.d"),
              (7, 21): (1.1, "GFil.d"), (28, 0): (1.1, "GFil.d"), (31, 0): (1.1, "GFil.e"),
              (32, 0): (1.1, "GFil.e"), (26, 0): (1.1, "GFil.f")},
}
NAMES = {ACTIV: "Activ", GATPOLY: "GatPoly"}

# Fill patterns, largest first: (fill layer, x, y, width, height) in um within one pattern cell
# A pair of one Activ and one GatPoly square fills the wide gaps with both layers, and single squares take what
# is left.
PATTERNS = (
    ((ACTIV, 0.0, 0.0, 3.0, 3.0), (GATPOLY, 0.0, 4.1, 3.0, 3.0)),
    ((ACTIV, 0.0, 0.0, 2.0, 2.0), (GATPOLY, 0.0, 3.1, 2.0, 2.0)),
    ((ACTIV, 0.0, 0.0, 3.0, 3.0),),
    ((ACTIV, 0.0, 0.0, 2.0, 2.0),),
    ((GATPOLY, 0.0, 0.0, 2.0, 2.0),),
    ((GATPOLY, 0.0, 0.0, 1.0, 1.0),),
)


class StepError(Exception):
    pass


def progress(text, start):
    print(f"fill_gds: {text} ({time.time() - start:.1f} s)", flush=True)


def units(value, dbu):
    return int(round(value / dbu))


def read_outline(path, dbu):
    """Return the DIEAREA of a DEF as a box in database units."""
    distance = None
    text = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                distance = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                text = line
                while ";" not in text:
                    text += next(file, ";")
                break
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                break
    if text is None or distance is None:
        raise StepError(f"{path} has no UNITS and DIEAREA before its first section")
    points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise StepError(f"the DIEAREA of {path} is no rectangle: {text.strip()}")
    return kdb.Box(*[units(value / distance, dbu) for value in (xs[0], ys[0], xs[1], ys[1])])


def read_layout(path, start):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise StepError(f"{path} has {len(tops)} top cells, one expected")
    progress(f"read {path}, top cell {tops[0].name}", start)
    return layout, tops[0]


def index_of(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.layer(layer, datatype) if index is None else index


def own_layers(layout, top, kinds):
    """Return the layers of the top cell's own shapes on the datatypes or (layer, datatype) pairs in kinds."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.datatype in kinds or (info.layer, info.datatype) in kinds) and not top.shapes(index).is_empty():
            found.append(index)
    return found


def instance_outlines(layout, top):
    """Merge the outlines of the top cell's instances that hold front-end shapes or a boundary.

    Via cells hold neither, so the routing's vias are passed over.
    """
    front_end = {pair for rules in KEEP_OUT.values() for pair in rules} | {BOUNDARY}
    indexes = [layout.find_layer(*pair) for pair in front_end]
    indexes = [index for index in indexes if index is not None]
    holds = {}
    outlines = kdb.Region()
    for instance in top.each_inst():
        cell_index = instance.cell_index
        if cell_index not in holds:
            cell = layout.cell(cell_index)
            holds[cell_index] = any(not cell.bbox(index).empty() for index in indexes)
        if holds[cell_index]:
            outlines.insert(instance.bbox())
    return outlines.merged()


def drawn_shapes(layout, top, pair, near):
    """Flatten one drawn layer where it touches the area near the fill."""
    index = layout.find_layer(*pair)
    if index is None:
        return kdb.Region()
    iterator = kdb.RecursiveShapeIterator(layout, top, index, near, False)
    return kdb.Region(iterator).merged()


def pattern_boxes(pattern, dbu):
    return [(layer, kdb.Box(units(x, dbu), units(y, dbu), units(x + width, dbu), units(y + height, dbu)))
            for layer, x, y, width, height in pattern]


def fill_pattern(region, pattern, dbu, scratch, host):
    """Fill a region with one pattern and return {fill layer: [boxes]}.

    The region is the area where fill may lie, grown by half the fill-to-fill spacing, and each pattern cell is
    placed with the same half spacing around its shapes, so the cells of one pattern keep the full spacing
    between their shapes. The pattern is aligned to each polygon of the region on its own.
    """
    half = units(FILL_TO_FILL / 2, dbu)
    cell = scratch.create_cell(f"pattern_{scratch.cells()}")
    frame = kdb.Box()
    for layer, box in pattern_boxes(pattern, dbu):
        cell.shapes(scratch.layer(layer, FILL)).insert(box)
        frame += box
    host.fill_region(region, cell.cell_index(), frame.enlarged(half, half), None)
    placed = {}
    for instance in host.each_inst():
        if instance.cell_index != cell.cell_index():
            continue
        for trans in instance.cell_inst.each_trans():
            for layer, box in pattern_boxes(pattern, dbu):
                placed.setdefault(layer, []).append(box.transformed(trans))
    return placed


def draw_fill(layout, top, die, start):
    """Compute the Activ and GatPoly fill, returning {fill layer: [boxes]} in a fixed order."""
    dbu = layout.dbu
    outlines = instance_outlines(layout, top)
    progress(f"merged the outlines of the instances into {outlines.count()} polygons", start)
    margin = units(OUTLINE_MARGIN, dbu)
    candidate = kdb.Region(die.enlarged(-margin, -margin)) - outlines.sized(units(INSTANCE_MARGIN, dbu))
    reach = units(max(um for rules in KEEP_OUT.values() for um, _ in rules.values()) + 0.1, dbu)
    near = candidate.sized(reach)

    # Keep out of the drawn layers near the candidate area
    allowed = {}
    for layer, rules in KEEP_OUT.items():
        blocked = kdb.Region()
        for pair, (um, _) in sorted(rules.items()):
            blocked += drawn_shapes(layout, top, pair, near).sized(units(um, dbu))
        allowed[layer] = candidate - blocked
        progress(f"{NAMES[layer]} fill may lie on {allowed[layer].area() * dbu * dbu:.0f} um2", start)

    # Fill with each pattern in turn
    # Every placed shape takes its half spacing out of the area left to the later patterns.
    half = units(FILL_TO_FILL / 2, dbu)
    scratch = kdb.Layout()
    scratch.dbu = dbu
    host = scratch.create_cell("host")
    boxes = {ACTIV: [], GATPOLY: []}
    used = kdb.Region()
    for pattern in PATTERNS:
        layers = sorted({layer for layer, _, _, _, _ in pattern})
        region = allowed[layers[0]]
        for layer in layers[1:]:
            region = region & allowed[layer]
        region = region.sized(half) - used
        placed = fill_pattern(region, pattern, dbu, scratch, host)

        # Drop what the grown region let through across a narrow keep-out
        dropped = 0
        kept = {}
        for layer, found in placed.items():
            inside = kdb.Region()
            for box in found:
                inside.insert(box)
            inside = inside.inside(allowed[layer])
            dropped += len(found) - inside.count()
            kept[layer] = [polygon.bbox() for polygon in inside.each()]
            boxes[layer].extend(kept[layer])
            for box in kept[layer]:
                used.insert(box.enlarged(half, half))
        used.merge()
        shapes = " and ".join(f"{NAMES[layer]} {box.width() * dbu:g} x {box.height() * dbu:g}"
                              for layer, box in pattern_boxes(pattern, dbu))
        counts = ", ".join(f"{len(kept.get(layer, []))} {NAMES[layer]}" for layer in layers)
        progress(f"pattern {shapes}: {counts} placed, {dropped} dropped", start)
    for layer in boxes:
        boxes[layer].sort(key=lambda box: (box.bottom, box.left, box.top, box.right))
    return boxes, outlines


def check_fill(layout, top, die, outlines, start):
    """Check the fill of the finished top cell against the rules and return the faults found."""
    dbu = layout.dbu
    faults = []
    fills = {}
    for layer in (ACTIV, GATPOLY):
        index = layout.find_layer(layer, FILL)
        fills[layer] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
    inner = kdb.Region(die.enlarged(-units(OUTLINE_MARGIN, dbu), -units(OUTLINE_MARGIN, dbu)))
    for layer, fill in fills.items():
        if fill.is_empty():
            continue
        name = NAMES[layer]
        merged = fill.merged()
        low, high = ACTIV_WIDTH if layer == ACTIV else GATPOLY_WIDTH
        tests = [
            (f"narrower than {low} um", merged.width_check(units(low, dbu)).count()),
            (f"wider than {high} um", merged.sized(-units(high / 2, dbu)).sized(units(high / 2, dbu)).count()),
            (f"closer than {FILL_TO_FILL} um to its own fill", merged.space_check(units(FILL_TO_FILL, dbu)).count()),
            (f"closer than {OUTLINE_MARGIN} um to the outline", (merged - inner).count()),
            (f"closer than {INSTANCE_MARGIN} um to an instance outline",
             merged.separation_check(outlines, units(INSTANCE_MARGIN, dbu)).count() + (merged & outlines).count()),
        ]
        near = merged.sized(units(2.0, dbu))
        for pair, (um, rule) in sorted(KEEP_OUT[layer].items()):
            shapes = drawn_shapes(layout, top, pair, near)
            if shapes.is_empty():
                continue
            found = merged.separation_check(shapes, units(um, dbu)).count() + (merged & shapes).count()
            tests.append((f"closer than {um} um to {pair[0]}/{pair[1]} ({rule})", found))
        for text, count in tests:
            if count:
                faults.append(f"{name} fill: {count} place{'s' if count > 1 else ''} {text}")
    if not fills[ACTIV].is_empty() and not fills[GATPOLY].is_empty():
        count = fills[ACTIV].separation_check(fills[GATPOLY], units(FILL_TO_FILL, dbu)).count() \
            + (fills[ACTIV] & fills[GATPOLY]).count()
        if count:
            faults.append(f"GatPoly fill: {count} place{'s' if count > 1 else ''} closer than {FILL_TO_FILL} um to "
                          "Activ fill")
    progress("checked the fill", start)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Draw Activ and GatPoly fill and the no-fill markers.")
    parser.add_argument("--reference", help="release GDS whose Activ and GatPoly fill and markers are taken over")
    parser.add_argument("merged")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()
    start = time.time()
    layout, top = read_layout(arguments.merged, start)
    dbu = layout.dbu
    die = read_outline(arguments.def_file, dbu)
    progress(f"outline {die.to_dtype(dbu)} um", start)

    # Refuse a merged GDS that holds the step's layers already
    taken = own_layers(layout, top, {NO_FILL, (ACTIV, FILL), (GATPOLY, FILL)})
    if taken:
        raise StepError(f"{arguments.merged} holds shapes on {' '.join(layout.get_info(i).to_s() for i in taken)} "
                        "already")

    if arguments.reference:
        # Take the fill and markers of the release unchanged
        reference, reference_top = read_layout(arguments.reference, start)
        if reference_top.name != top.name or abs(reference.dbu - dbu) > 1e-12:
            raise StepError(f"{arguments.reference} has top cell {reference_top.name} at {reference.dbu} um, "
                            f"{arguments.merged} {top.name} at {dbu} um")
        taken = own_layers(reference, reference_top, {NO_FILL, (ACTIV, FILL), (GATPOLY, FILL)})
        if not taken:
            progress(f"{arguments.reference} holds no Activ or GatPoly fill and no marker, so none is taken", start)
        for index in taken:
            info = reference.get_info(index)
            top.shapes(index_of(layout, info.layer, info.datatype)).insert(reference_top.shapes(index))
            count = reference_top.shapes(index).size()
            progress(f"took {count} shape{'s' if count > 1 else ''} on {info.to_s()} from the release", start)
        outlines = instance_outlines(layout, top)
    else:
        # Draw the fill
        boxes, outlines = draw_fill(layout, top, die, start)
        for layer in (ACTIV, GATPOLY):
            shapes = top.shapes(index_of(layout, layer, FILL))
            for box in boxes[layer]:
                shapes.insert(box)

        # Draw the markers
        for layer in NO_FILL_LAYERS.values():
            top.shapes(index_of(layout, layer, NO_FILL)).insert(die)

    # Check and report the fill
    faults = check_fill(layout, top, die, outlines, start)
    for layer in (ACTIV, GATPOLY):
        index = layout.find_layer(layer, FILL)
        region = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
        print(f"fill_gds: {NAMES[layer]} fill {region.count()} shapes, {region.area() * dbu * dbu:.1f} um2")
    markers = [layout.get_info(index).to_s() for index in own_layers(layout, top, {NO_FILL})]
    print(f"fill_gds: no-fill markers on {' '.join(markers) or 'no layer'}")
    if faults:
        for text in faults:
            print(f"fill_gds: FAULT {text}")
        raise StepError(f"{len(faults)} faults in the fill, no GDS written")

    # Write without timestamps, so that the same input gives the same file
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    progress(f"wrote {arguments.output}", start)


if __name__ == "__main__":
    try:
        main()
    except (StepError, OSError, RuntimeError) as error:
        print(f"fill_gds: FAIL, {error}", flush=True)
        sys.exit(1)
