# Base-layer compare of two GDS files

import os
import sys
import time
import traceback

import klayout.db as kdb

LAYER_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "sg13g2.map")

# A metal-only fix may change these layers, with every datatype of their numbers but the no-fill marker
FIX_LAYERS = ("Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
              "TopVia2", "TopMetal2")
EXAMPLES = 5

# The kit's no-fill marker is compared on every layer, since a fix takes the markers of the release unchanged
NO_FILL = 23
FILL = 22


class CannotRun(Exception):
    pass


def progress(text, start):
    print(f"gds_base: {text} ({time.time() - start:.1f} s)", flush=True)


def fix_layer_numbers():
    """Return {GDS layer number: name} of the layers that a metal-only fix may change, from the kit's map."""
    numbers = {}
    try:
        lines = open(LAYER_MAP).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {LAYER_MAP}: {error}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CannotRun(f"unparsed line in {LAYER_MAP}: {line}")
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        if name in FIX_LAYERS:
            numbers[int(fields[2])] = name
    missing = set(FIX_LAYERS) - set(numbers.values())
    if missing:
        raise CannotRun(f"{LAYER_MAP} gives no number for {', '.join(sorted(missing))}")
    return numbers


def read_layout(path, start):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS at {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells, one expected")
    progress(f"read {path}, top cell {tops[0].name}, {layout.cells()} cells", start)
    return layout, tops[0]


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    return index


def placements(layout, top):
    """Return {key: [instance arrays]} of the top cell, a key being the cell's name and the placement."""
    found = {}
    for instance in top.each_inst():
        array = instance.cell_inst
        key = (layout.cell(array.cell_index).name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))
        found.setdefault(key, []).append(array)
    return found


def instance_region(layout, keys, by_key, index):
    """Flatten one layer of the instances that only one file has, with the top cell's own shapes added later."""
    region = kdb.Region()
    for key in keys:
        for instance in by_key[key]:
            cell = layout.cell(instance.cell_index)
            shapes = kdb.Region(cell.begin_shapes_rec(index))
            for trans in instance.each_trans():
                region += shapes.transformed(trans)
    return region


def cell_texts(layout, cell, index, trans=None):
    found = set()
    for text in kdb.Texts(cell.begin_shapes_rec(index)).each():
        if trans is not None:
            text = text.transformed(trans)
        found.add((text.string, text.x, text.y))
    return found


def compare_cells(base, fix, pairs, report_line):
    """Compare the own shapes and texts of every cell but the top one, layer by layer.

    Returns the differing cells and layers as 'CELL on LAYER/DATATYPE'. The metal fill of the routed database
    stands in a cell of its own, so a change of Metal1 fill is found here.
    """
    differences = []
    names = {cell.name for cell in base.each_cell()} & {cell.name for cell in fix.each_cell()}
    for name in sorted(names):
        base_cell = base.cell(name)
        fix_cell = fix.cell(name)
        if base_cell.is_top() or fix_cell.is_top():
            continue
        for layer, datatype in pairs:
            base_shapes = base_cell.shapes(layer_index(base, layer, datatype))
            fix_shapes = fix_cell.shapes(layer_index(fix, layer, datatype))
            if base_shapes.is_empty() and fix_shapes.is_empty():
                continue
            shape_change = not (kdb.Region(base_shapes) ^ kdb.Region(fix_shapes)).is_empty()
            text_change = {(text.string, text.x, text.y) for text in kdb.Texts(base_shapes).each()} != \
                {(text.string, text.x, text.y) for text in kdb.Texts(fix_shapes).each()}
            if shape_change or text_change:
                differences.append(f"{name} on {layer}/{datatype}")
                report_line(f"cell {name} differs on {layer}/{datatype}")
    return differences


def main():
    if len(sys.argv) != 4:
        raise CannotRun("usage: gds_base.py RELEASE.gds FIX.gds REPORT")
    base_path, fix_path, report_path = sys.argv[1:]
    start = time.time()
    fix_numbers = fix_layer_numbers()
    base, base_top = read_layout(base_path, start)
    fix, fix_top = read_layout(fix_path, start)
    if abs(base.dbu - fix.dbu) > 1e-12:
        raise CannotRun(f"database units differ: {base.dbu} and {fix.dbu} um")
    if base_top.name != fix_top.name:
        raise CannotRun(f"top cells differ: {base_top.name} and {fix_top.name}")
    lines = []

    def report_line(text):
        print(f"MISS: {text}", flush=True)
        lines.append(f"MISS: {text}")

    # List the layers below Via1 and the markers in either file
    pairs = set()
    for layout in (base, fix):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in fix_numbers or info.datatype == NO_FILL:
                pairs.add((info.layer, info.datatype))
    pairs = sorted(pairs)
    if (8, 0) not in pairs:
        raise CannotRun("neither file has Metal1 (8/0)")
    progress(f"{len(pairs)} layers below Via1 and markers to compare, {len(fix_numbers)} layer numbers left out: "
             + ", ".join(f"{name} {number}" for number, name in sorted(fix_numbers.items())), start)
    for label, datatype in (("fill", FILL), ("no-fill markers", NO_FILL)):
        found = [f"{layer}/{kind}" for layer, kind in pairs if kind == datatype]
        progress(f"{label} compared on {' '.join(found) if found else 'no layer'}", start)

    # Compare the cells
    cell_differences = compare_cells(base, fix, pairs, report_line)
    only = sorted({cell.name for cell in base.each_cell()} ^ {cell.name for cell in fix.each_cell()})
    progress(f"cells compared, {len(cell_differences)} differ on a layer below Via1, {len(only)} in one file only",
             start)

    # Find the instances that only one file has
    base_placed = placements(base, base_top)
    fix_placed = placements(fix, fix_top)
    base_only = {key for key in base_placed if len(base_placed[key]) > len(fix_placed.get(key, []))}
    fix_only = {key for key in fix_placed if len(fix_placed[key]) > len(base_placed.get(key, []))}
    progress(f"{sum(map(len, base_placed.values()))} and {sum(map(len, fix_placed.values()))} instances in the "
             f"top cell, {len(base_only)} placements in the release only and {len(fix_only)} in the fix only", start)

    # Compare each layer where the top cell's shapes or those instances lie
    # Only there can the merged layers differ, so each place is then compared with every shape below it.
    rows = []
    for layer, datatype in pairs:
        base_index = layer_index(base, layer, datatype)
        fix_index = layer_index(fix, layer, datatype)
        base_part = kdb.Region(base_top.shapes(base_index)) + instance_region(base, base_only, base_placed, base_index)
        fix_part = kdb.Region(fix_top.shapes(fix_index)) + instance_region(fix, fix_only, fix_placed, fix_index)
        places = (base_part ^ fix_part).merged()
        difference = kdb.Region()
        margin = int(round(1.0 / base.dbu))
        for box in {polygon.bbox().enlarged(margin, margin) for polygon in places.each()}:
            clip = kdb.Region(box)
            base_flat = kdb.Region(base.begin_shapes_touching(base_top, base_index, box)) & clip
            fix_flat = kdb.Region(fix.begin_shapes_touching(fix_top, fix_index, box)) & clip
            difference += base_flat ^ fix_flat
        difference = difference.merged()

        base_texts = {(text.string, text.x, text.y) for text in kdb.Texts(base_top.shapes(base_index)).each()}
        fix_texts = {(text.string, text.x, text.y) for text in kdb.Texts(fix_top.shapes(fix_index)).each()}
        for keys, by_key, layout, found in ((base_only, base_placed, base, base_texts),
                                            (fix_only, fix_placed, fix, fix_texts)):
            for key in keys:
                for array in by_key[key]:
                    for trans in array.each_trans():
                        found |= cell_texts(layout, layout.cell(array.cell_index), layer_index(layout, layer, datatype),
                                            trans)
        text_changes = sorted(base_texts ^ fix_texts)

        area = difference.area() * base.dbu * base.dbu
        rows.append((f"{layer}/{datatype}", places.count(), difference.count(), f"{area:.4f}", len(text_changes)))
        for polygon in list(difference.each())[:EXAMPLES]:
            box = polygon.bbox().to_dtype(base.dbu)
            report_line(f"{layer}/{datatype} differs at ({box.left:.3f}, {box.bottom:.3f}) to "
                        f"({box.right:.3f}, {box.top:.3f}) um")
        for string, x, y in text_changes[:EXAMPLES]:
            report_line(f"{layer}/{datatype} text '{string}' at ({x * base.dbu:.3f}, {y * base.dbu:.3f}) um "
                        f"in one file only")
        progress(f"{layer}/{datatype}: {places.count()} places of changed wiring or instances, "
                 f"{difference.count()} shapes differ ({area:.4f} um2), {len(text_changes)} texts differ", start)

    # List the cells placed in one file only
    # Vias are left out, since a fix places them anew.
    for label, keys in (("release only", base_only), ("fix only", fix_only)):
        cells = sorted(key for key in keys if not key[0].startswith("VIA_"))
        for name, trans, *_ in cells[:EXAMPLES]:
            print(f"gds_base: {label}: {name} at {trans}")

    # Write the report
    failed = [row for row in rows if row[2] or row[4]]
    with open(report_path, "w") as report:
        report.write(f"Layers below Via1 and no-fill markers of {fix_path} against {base_path}\n\n")
        report.write("| layer | places compared | shapes differing | area um2 | texts differing |\n"
                     "| --- | --- | --- | --- | --- |\n")
        for row in rows:
            report.write("| " + " | ".join(str(value) for value in row) + " |\n")
        report.write(f"\n{len(cell_differences)} cells differ on these layers.\n")
        for line in lines:
            report.write(f"{line}\n")
    if failed or cell_differences:
        print(f"gds_base: FAIL, {len(failed)} of {len(rows)} layers below Via1 differ"
              + (": " + ", ".join(row[0] for row in failed) if failed else "")
              + f", {len(cell_differences)} cells differ"
              + (": " + ", ".join(cell_differences[:EXAMPLES]) if cell_differences else "")
              + (f" and {len(cell_differences) - EXAMPLES} more" if len(cell_differences) > EXAMPLES else ""))
        return 1
    print(f"gds_base: PASS, {len(rows)} layers below Via1 and markers equal ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"gds_base: FAIL, cannot run: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("gds_base: FAIL, cannot run: the compare stopped")
        sys.exit(2)
