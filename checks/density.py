# Density check of the final GDS

import json
import os
import sys
import time
import traceback

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import CannotRun, LAYER_PROPERTIES, TECH, layer_names  # noqa: E402
from topmetal import RULES, Report  # noqa: E402

# The kit's density deck reads its rule table and lets the process table, where it exists, override it
PROCESS_RULES = os.path.join(TECH, "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")

# The chip's windows can fall at any offset on the block, so the windows step far finer than the deck's half
# window. They start from the west and south edges and also end on the east and north edges.
STEP = float(os.environ.get("DENSITY_STEP", "100"))
THREADS = int(os.environ.get("DENSITY_THREADS", "2"))
EXAMPLES = 5

# Layers as the kit's density deck joins them
# (name, joined purposes, removed purposes, window width rule, window rules, global rules, owned by the block)
LAYERS = (
    ("Activ", ("drawing", "mask", "filler"), (), "AFil_g_w", ("AFil_g2", "AFil_g3"), ("AFil_g", "AFil_g1"), True),
    ("GatPoly", ("drawing", "filler"), (), None, None, ("GFil_g", None), True),
    ("Metal1", ("drawing", "filler"), ("slit",), "MFil_h_w", ("MFil_h", "MFil_k"), ("M1_j", "M1_k"), True),
    ("Metal2", ("drawing", "filler"), ("slit",), "MFil_h_w", ("MFil_h", "MFil_k"), ("Mn_j", "Mn_k"), True),
    ("Metal3", ("drawing", "filler"), ("slit",), "MFil_h_w", ("MFil_h", "MFil_k"), ("Mn_j", "Mn_k"), True),
    ("Metal4", ("drawing", "filler"), ("slit",), "MFil_h_w", ("MFil_h", "MFil_k"), ("Mn_j", "Mn_k"), True),
    ("Metal5", ("drawing", "filler"), ("slit",), "MFil_h_w", ("MFil_h", "MFil_k"), ("Mn_j", "Mn_k"), True),
    ("TopMetal1", ("drawing", "filler"), ("slit",), None, None, ("TM1_c", "TM1_d"), True),
    ("TopMetal2", ("drawing", "filler"), ("slit",), None, None, ("TM2_c", "TM2_d"), False),
)
OUTLINE_LAYERS = ("prBoundary.drawing", "prBoundary.boundary")


def progress(text, start):
    print(f"density: {text} ({time.time() - start:.1f} s)", flush=True)


def rule_name(key):
    return key.replace("_", ".") if key else "-"


def read_rules():
    """Return the density rule values, the process table's over the kit's defaults, and the files read."""
    rules = {}
    read = []
    for path in (RULES, PROCESS_RULES):
        if path == PROCESS_RULES and not os.path.isfile(path):
            continue
        try:
            with open(path) as file:
                rules.update(json.load(file)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"cannot read the rule table {path}: {error}")
        read.append(path)
    keys = set()
    for _, _, _, width, window, overall, _ in LAYERS:
        keys |= {key for key in (width, *(window or ()), *overall) if key}
    missing = sorted(keys - set(rules))
    if missing:
        raise CannotRun(f"{' and '.join(read)} give no value for {', '.join(missing)}")
    return {key: float(rules[key]) for key in keys}, read


def read_layout(path, start):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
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


def read_outline(layout, top, numbers):
    """Return the outline box from the placement boundary, drawn or as the flow writes it."""
    for name in OUTLINE_LAYERS:
        index = layout.find_layer(*numbers[name])
        if index is not None and not top.bbox(index).empty():
            return top.bbox(index), name
    raise CannotRun(f"no shape on {' or '.join(OUTLINE_LAYERS)}")


class TileAreas(kdb.TileOutputReceiver):
    """Collects the four part areas of each tile for every layer."""

    def __init__(self, count, columns, rows):
        self.count = count
        self.columns = columns
        self.rows = rows
        self.areas = [[[0] * (2 * columns) for _ in range(2 * rows)] for _ in range(count)]
        self.tiles = 0

    def put(self, ix, iy, tile, values, dbu, clip):
        if len(values) != 4 * self.count:
            raise RuntimeError(f"tile {ix} {iy} gave {len(values)} areas, {4 * self.count} expected")
        for number in range(self.count):
            west_south, east_south, west_north, east_north = values[4 * number:4 * number + 4]
            rows = self.areas[number]
            rows[2 * iy][2 * ix] = west_south
            rows[2 * iy][2 * ix + 1] = east_south
            rows[2 * iy + 1][2 * ix] = west_north
            rows[2 * iy + 1][2 * ix + 1] = east_north
        self.tiles += 1


def part_edges(low, high, step, offset):
    """Return the edges of the parts along one axis: each tile split at its offset, clipped to the outline."""
    edges = []
    position = low
    while position < high:
        edges += [position, min(position + offset, high)]
        position += step
    edges.append(high)
    return edges


def window_starts(low, high, window, step):
    """Return the window starts along one axis, stepped from both ends of the outline."""
    if high - low <= window:
        return [low]
    starts = set(range(low, high - window + 1, step))
    starts |= set(range(high - window, low - 1, -step))
    return sorted(starts)


def place(entry, dbu):
    _, left, bottom, right, top = entry
    return f"({left * dbu:.3f}, {bottom * dbu:.3f}) to ({right * dbu:.3f}, {top * dbu:.3f}) um"


def prefix_sums(areas):
    rows = len(areas)
    columns = len(areas[0])
    sums = [[0] * (columns + 1) for _ in range(rows + 1)]
    for row in range(rows):
        running = 0
        for column in range(columns):
            running += areas[row][column]
            sums[row + 1][column + 1] = sums[row][column + 1] + running
    return sums


def main():
    start = time.time()
    if len(sys.argv) != 3:
        raise SystemExit("usage: density.py GDS REPORT")
    gds, report_file = sys.argv[1:]
    report = Report()
    if os.path.exists(report_file):
        os.remove(report_file)
    try:
        status = check(gds, report, start)
    except CannotRun as error:
        report.line(f"check-density: FAIL, cannot run: {error}")
        status = 2
    except Exception as error:
        traceback.print_exc()
        report.line(f"check-density: FAIL, cannot run: {type(error).__name__} {error}")
        status = 2
    os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
    with open(report_file, "w") as file:
        file.write("\n".join(report.lines) + "\n")
    print(f"report in {report_file}")
    progress("done", start)
    return status


def check(gds, report, start):
    # Read the layer table, the rules and the layout
    numbers = {name: pair for pair, name in layer_names().items()}
    wanted = [f"{name}.{purpose}" for name, joined, removed, *_ in LAYERS for purpose in joined + removed]
    missing = [name for name in wanted + list(OUTLINE_LAYERS) if name not in numbers]
    if missing:
        raise CannotRun(f"{LAYER_PROPERTIES} names no layer {', '.join(missing)}")
    rules, rule_files = read_rules()
    layout, top = read_layout(gds, start)
    dbu = layout.dbu
    die, outline_layer = read_outline(layout, top, numbers)
    if not top.bbox().inside(die):
        report.line(f"note: the layout extends to {top.dbbox()} um, past the outline; the kit's deck then takes "
                    "the extent as the chip area")

    report.line(f"layout: {gds}, top cell {top.name}")
    report.line(f"outline: {outline_layer} {numbers[outline_layer][0]}/{numbers[outline_layer][1]}, "
                f"({die.left * dbu:.3f}, {die.bottom * dbu:.3f}) to ({die.right * dbu:.3f}, {die.top * dbu:.3f}) um")
    report.line(f"rules: {', '.join(rule_files)}")
    report.line(f"layers: {LAYER_PROPERTIES}")
    report.line()

    # Find the inputs of each layer
    # A purpose that the layout lacks adds nothing, but a layer of the block's own with no shape at all means
    # that the GDS is not the block's.
    inputs = []
    scripts = []
    has_fill = {}
    for number, (name, joined, removed, *_, owned) in enumerate(LAYERS):
        joined_inputs = []
        removed_inputs = []
        for purposes, found in ((joined, joined_inputs), (removed, removed_inputs)):
            for purpose in purposes:
                index = layout.find_layer(*numbers[f"{name}.{purpose}"])
                if index is None or top.bbox(index).empty():
                    continue
                label = f"layer{number}_{purpose}"
                inputs.append((label, index))
                found.append(label)
                if purpose == "filler":
                    has_fill[name] = True
        if not joined_inputs:
            if owned:
                raise CannotRun(f"{gds} has no {name} shape ({', '.join(joined)})")
            scripts.append(f"var layer{number} = Region.new;")
            continue
        expression = " + ".join(joined_inputs)
        if removed_inputs:
            expression = f"({expression}) - ({' + '.join(removed_inputs)})"
        scripts.append(f"var layer{number} = ({expression}).merged;")

    # Tile the outline from its south-west corner
    # Each tile is cut where the windows that end on the east and north edges start, so that windows from
    # either end are sums of whole parts.
    step = int(round(STEP / dbu))
    width = die.width()
    height = die.height()
    offset_x = width % step
    offset_y = height % step
    columns = -(-width // step)
    rows = -(-height // step)
    parts = []
    for number in range(len(LAYERS)):
        for box in ("west, south, middle_x, middle_y", "middle_x, south, east, middle_y",
                    "west, middle_y, middle_x, north", "middle_x, middle_y, east, north"):
            parts.append(f"layer{number}.area(Box.new({box}))")
    script = (f"var tile = _tile.bbox & die; var west = tile.left; var south = tile.bottom; var east = tile.right; "
              f"var north = tile.top; var middle_x = west + {offset_x} < east ? west + {offset_x} : east; "
              f"var middle_y = south + {offset_y} < north ? south + {offset_y} : north; "
              + " ".join(scripts) + f" _output(areas, [{', '.join(parts)}], false)")
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    for label, index in inputs:
        processor.input(label, layout, top.cell_index(), index)
    processor.var("die", die)
    processor.tile_size(step * dbu, step * dbu)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tiles(columns, rows)
    receiver = TileAreas(len(LAYERS), columns, rows)
    processor.output("areas", receiver)
    processor.queue(script)
    progress(f"{columns} by {rows} tiles of {STEP:g} um on {THREADS} threads, {len(inputs)} input layers", start)
    processor.execute("density")
    if receiver.tiles != columns * rows:
        raise CannotRun(f"{receiver.tiles} of {columns * rows} tiles gave their areas")
    progress("areas of every tile taken", start)

    # Sum the windows of each layer
    edges_x = part_edges(die.left, die.right, step, offset_x)
    edges_y = part_edges(die.bottom, die.top, step, offset_y)
    column_at = {}
    row_at = {}
    for edges, found in ((edges_x, column_at), (edges_y, row_at)):
        for position, edge in enumerate(edges):
            found.setdefault(edge, position)
    die_area = width * height

    rows_table = []
    details = []
    for number, (name, joined, removed, width_key, window_rules, global_rules, owned) in enumerate(LAYERS):
        sums = prefix_sums(receiver.areas[number])
        total = sums[-1][-1]
        overall = total / die_area
        low_global, high_global = (rules[key] if key else None for key in global_rules)

        window = int(round(rules[width_key] / dbu)) if width_key else int(round(rules["MFil_h_w"] / dbu))
        if window % step:
            raise CannotRun(f"the {window * dbu:g} um window of {name} is no whole number of {STEP:g} um steps")
        window_x = min(window, width)
        window_y = min(window, height)
        windows = []
        for bottom in window_starts(die.bottom, die.top, window, step):
            for left in window_starts(die.left, die.right, window, step):
                right = left + window_x
                top_edge = bottom + window_y
                first_column, last_column = column_at[left], column_at[right]
                first_row, last_row = row_at[bottom], row_at[top_edge]
                area = (sums[last_row][last_column] - sums[first_row][last_column]
                        - sums[last_row][first_column] + sums[first_row][first_column])
                windows.append((area / (window_x * window_y), left, bottom, right, top_edge))
        lowest = min(windows)
        highest = max(windows)

        # Hold the windows and the whole block to the rules
        low_window, high_window = (rules[key] for key in window_rules) if window_rules else (None, None)
        role = "owned" if owned else "chip's, for information"
        if owned:
            for limit, key, below in ((low_window, window_rules and window_rules[0], True),
                                      (high_window, window_rules and window_rules[1], False)):
                if limit is None:
                    continue
                outside = [entry for entry in windows if (entry[0] < limit if below else entry[0] > limit)]
                if not outside:
                    continue
                worst = min(outside) if below else max(outside)
                report.miss(f"{name}: {len(outside)} of {len(windows)} windows {'below' if below else 'above'} "
                            f"{limit * 100:.1f}% ({rule_name(key)}), {'lowest' if below else 'highest'} "
                            f"{worst[0] * 100:.2f}% at {place(worst, dbu)}")
                for entry in sorted(outside, reverse=not below):
                    details.append((f"{name} {rule_name(key)}",
                                    f"window: {name} {entry[0] * 100:.2f}% {'below' if below else 'above'} "
                                    f"{rule_name(key)} at {place(entry, dbu)}"))
            for limit, key, below in ((low_global, global_rules[0], True), (high_global, global_rules[1], False)):
                if limit is None:
                    continue
                if (overall < limit) if below else (overall > limit):
                    report.miss(f"{name}: global density {overall * 100:.2f}% {'below' if below else 'above'} "
                                f"{limit * 100:.1f}% ({rule_name(key)})")
        rows_table.append((
            name, role, " ".join(f"{numbers[f'{name}.{purpose}'][0]}/{numbers[f'{name}.{purpose}'][1]}"
                                 for purpose in joined)
            + (" less " + " ".join(f"{numbers[f'{name}.{purpose}'][0]}/{numbers[f'{name}.{purpose}'][1]}"
                                   for purpose in removed) if removed else ""),
            "yes" if has_fill.get(name) else "none", f"{overall * 100:.2f}",
            f"{(low_global or 0) * 100:.0f} to {high_global * 100:.0f}" if high_global else
            f"{low_global * 100:.0f} or more",
            f"{rule_name(global_rules[0])} {rule_name(global_rules[1])}".strip(" -"),
            f"{lowest[0] * 100:.2f} at {place(lowest, dbu)}", f"{highest[0] * 100:.2f} at {place(highest, dbu)}",
            f"{low_window * 100:.0f} to {high_window * 100:.0f} ({rule_name(window_rules[0])} "
            f"{rule_name(window_rules[1])})" if window_rules else "no window rule"))
        progress(f"{name}: {overall * 100:.2f}% overall, windows {lowest[0] * 100:.2f} to {highest[0] * 100:.2f}%",
                 start)

    # Write the tables
    report.line("## Density with fill")
    report.line(f"Windows are {window_x * dbu:g} by {window_y * dbu:g} um, stepped {STEP:g} um from the south-west "
                f"corner and from the north-east corner, {len(windows)} in all. A layer is its drawn, fill and, for "
                "Activ, mask shapes merged, less its slits, as the kit's density deck joins them. GatPoly and "
                "TopMetal1 have no window rule, and TopMetal2 is the chip's, so their windows are shown for "
                "information only.")
    report.line()
    report.table(("layer", "role", "GDS layers", "fill", "global %", "global limit %", "global rules",
                  "lowest window %", "highest window %", "window limit %"), rows_table)

    # List every window outside its limits
    # The report keeps them all, and the log only the worst few of each rule.
    shown = {}
    for group, text in details:
        shown[group] = shown.get(group, 0) + 1
        if shown[group] <= EXAMPLES:
            report.line(text)
        else:
            report.lines.append(text)
    for group, count in shown.items():
        if count > EXAMPLES:
            print(f"density: {group}: {count - EXAMPLES} more windows in the report")
    if details:
        report.line()

    # Give the verdict
    if report.misses:
        report.line(f"check-density: FAIL, {report.misses} miss{'es' if report.misses > 1 else ''}")
        return 1
    report.line("check-density: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
