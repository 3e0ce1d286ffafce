# Outline check of the final GDS and abstract

import json
import math
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from topmetal import RULES, Report  # noqa: E402

TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_MAP = os.path.join(TECH, "sg13g2.map")
LAYER_PROPERTIES = os.path.join(TECH, "sg13g2.lyp")
TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_tech.lef")
EXAMPLES = 3
SIDES = ("north", "south", "west", "east")

# Spacing rules of the layers that the technology LEF leaves out
# NWell takes NW.b1, the space between wells on different nets, because a neighbour's wells need not share ours.
DECK_SPACING = {"NWell": "NW_b1", "Activ": "Act_b", "GatPoly": "Gat_b", "pSD": "pSD_b"}

# Layers that mark areas or carry names, with no spacing rule
MARKER_LAYERS = ("prBoundary", "DigiBnd", "SRAM", "Recog", "TEXT")

# Fill and no-fill datatypes
# The no-fill datatype is a marker on any layer. Fill must keep the kit's whole fill-to-other spacing inside the
# outline, not half a spacing, because the chip's shapes may come that close from outside.
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
FILL_SPACING = {"Activ": "AFil_c", "GatPoly": "GFil_d", "Metal1": "MFil_c", "Metal2": "MFil_c", "Metal3": "MFil_c",
                "Metal4": "MFil_c", "Metal5": "MFil_c", "TopMetal1": "TM1Fil_c", "TopMetal2": "TM2Fil_c"}


class CannotRun(Exception):
    pass


def progress(text, start):
    print(f"outline: {text} ({time.time() - start:.1f} s)", flush=True)


def layer_names():
    """Return {(layer, datatype): name} from the kit's layer properties, such as Metal1.drawing for 8/0."""
    try:
        root = ElementTree.parse(LAYER_PROPERTIES).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read {LAYER_PROPERTIES}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
        if not name or not match:
            raise CannotRun(f"unparsed layer entry in {LAYER_PROPERTIES}: name {name}, source {source}")
        names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise CannotRun(f"no layers in {LAYER_PROPERTIES}")
    return names


def abstract_layers():
    """Return [(name, kind, pairs)] of the routing and cut layers in the kit's stream map.

    The pairs are the (layer, datatype) of the drawn, pin and fill shapes, which the abstract must cover.
    """
    layers = {}
    try:
        file = open(LAYER_MAP)
    except OSError as error:
        raise CannotRun(f"cannot read {LAYER_MAP}: {error}")
    with file:
        for line in file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise CannotRun(f"unparsed line in {LAYER_MAP}: {line.rstrip()}")
            name, purposes = fields[0], fields[1].split(",")
            if name == "NAME" or "ALL" in purposes or "LEFOBS" in purposes:
                continue
            entry = layers.setdefault(name, {"kind": "cut", "pairs": []})
            if "NET" in purposes:
                entry["kind"] = "routing"
            pair = (int(fields[2]), int(fields[3]))
            if pair not in entry["pairs"]:
                entry["pairs"].append(pair)
    if not any(entry["kind"] == "routing" for entry in layers.values()):
        raise CannotRun(f"no routing layer in {LAYER_MAP}")
    return [(name, entry["kind"], entry["pairs"]) for name, entry in layers.items()]


def to_units(value, dbu, where):
    """Convert microns to database units, which must land on the grid."""
    units = value / dbu
    if abs(units - round(units)) > 1e-6:
        raise CannotRun(f"{where}: {value} um is off the {dbu} um grid")
    return int(round(units))


def lef_spacings():
    """Return {layer: least spacing in um} from the SPACING statements and spacing tables of the technology LEF.

    A layer definition is a LAYER statement whose first statement is its TYPE, unlike the LAYER lines of
    property definitions and vias. A SPACING statement with conditions (ADJACENTCUTS and the like) only adds
    space and is left out.
    """
    try:
        file = open(TECH_LEF)
    except OSError as error:
        raise CannotRun(f"cannot read {TECH_LEF}: {error}")
    with file:
        tokens = [token for line in file for token in re.findall(r";|[^\s;]+", line.split("#", 1)[0])]
    spacings = {}
    layer = None
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        token = tokens[position]
        position += 1
        if layer is None:
            if token == "LAYER" and position + 1 < len(tokens) and tokens[position + 1] == "TYPE":
                layer = tokens[position]
                position += 1
            continue
        if token == "END" and position < len(tokens) and tokens[position] == layer:
            position += 1
            layer = None
        elif token == "SPACING":
            words = statement()
            if len(words) == 1:
                spacings.setdefault(layer, []).append(float(words[0]))
        elif token == "SPACINGTABLE":
            words = statement()
            if words[:1] != ["PARALLELRUNLENGTH"] or "WIDTH" not in words:
                raise CannotRun(f"unparsed SPACINGTABLE of {layer} in {TECH_LEF}: {' '.join(words)}")
            lengths = words.index("WIDTH") - 1
            rows = words[lengths + 1:]
            if lengths < 1 or len(rows) % (lengths + 2):
                raise CannotRun(f"unparsed SPACINGTABLE of {layer} in {TECH_LEF}: {' '.join(words)}")
            for start in range(0, len(rows), lengths + 2):
                if rows[start] != "WIDTH":
                    raise CannotRun(f"unparsed SPACINGTABLE of {layer} in {TECH_LEF}: {' '.join(words)}")
                spacings.setdefault(layer, []).extend(float(word) for word in rows[start + 2:start + 2 + lengths])
    if not spacings:
        raise CannotRun(f"no layer spacing in {TECH_LEF}")
    return {name: min(values) for name, values in spacings.items()}


def layer_margins(layers):
    """Return {layer: (spacing, source)} for the named layers, with None for marker layers.

    The technology LEF gives the metal and cut layers, the kit's DRC rule values the rest.
    """
    lef = lef_spacings()
    try:
        with open(RULES) as file:
            deck = json.load(file)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"cannot read the rules of {RULES}: {error}")
    margins = {}
    for name in layers:
        if name in lef:
            margins[name] = (lef[name], "technology LEF")
        elif name in DECK_SPACING:
            key = DECK_SPACING[name]
            if not isinstance(deck.get(key), (int, float)):
                raise CannotRun(f"{RULES} has no value for {key}")
            margins[name] = (float(deck[key]), key.replace("_", "."))
        elif name in MARKER_LAYERS:
            margins[name] = None
        else:
            raise CannotRun(f"layer {name} holds shapes but has no spacing in {TECH_LEF} or {RULES}, and is no "
                            f"marker layer")
    return margins


def fill_margins(layers):
    """Return {layer: (spacing, source)} of the fill on the named layers, from the kit's DRC rule values."""
    try:
        with open(RULES) as file:
            deck = json.load(file)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"cannot read the rules of {RULES}: {error}")
    margins = {}
    for name in layers:
        key = FILL_SPACING.get(name)
        if key is None:
            raise CannotRun(f"layer {name} holds fill, which has no fill-to-other spacing rule in this check")
        if not isinstance(deck.get(key), (int, float)):
            raise CannotRun(f"{RULES} has no value for {key}")
        margins[name] = (float(deck[key]), key.replace("_", "."))
    return margins


def read_outline(path, dbu):
    """Return the design name and the DIEAREA of a DEF as a box in database units of the GDS."""
    design = None
    distance = None
    area = None
    try:
        file = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") or words[:2] == ["END", "DESIGN"]:
                break
            if words[0] == "DESIGN" and len(words) >= 2 and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) < 4 or not re.fullmatch(r"\d+", words[3]):
                    raise CannotRun(f"{path} line {number}: unparsed UNITS")
                distance = int(words[3])
            elif words[0] == "DIEAREA":
                area = line
                while ";" not in area:
                    area += next(file, ";")
                break
    if area is None:
        raise CannotRun(f"{path} has no DIEAREA before its first section")
    if not distance:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS before its DIEAREA")
    text = area.split(";")[0]
    points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]
    if re.sub(r"\(\s*-?[\d.]+\s+-?[\d.]+\s*\)", "", text).split() != ["DIEAREA"]:
        raise CannotRun(f"unparsed DIEAREA in {path}: {text.strip()}")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise CannotRun(f"the DIEAREA of {path} is no rectangle: {text.strip()}")
    box = [to_units(value / distance, dbu, f"DIEAREA of {path}") for value in (xs[0], ys[0], xs[1], ys[1])]
    return design, kdb.Box(*box)


class Lef:
    """Reader of a block abstract: SIZE, pin and obstruction rectangles, nothing of the technology."""

    SKIPPED_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                   "MANUFACTURINGGRID"}
    SKIPPED_MACRO = {"CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "FIXEDMASK"}
    SKIPPED_PIN = {"DIRECTION", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                   "PROPERTY", "TAPERRULE"}

    def __init__(self, path, dbu):
        self.path = path
        self.dbu = dbu
        self.tokens = []
        try:
            file = open(path)
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        with file:
            for number, line in enumerate(file, 1):
                for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
                    self.tokens.append((number, token))
        self.position = 0
        self.macros = []
        self.size = None
        self.rectangles = []
        self.uses = {}
        self.parse()

    def fail(self, text):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][0] if self.tokens else 0
        raise CannotRun(f"{self.path} line {line}: {text}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position][1]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            self.fail(f"'{text}' is no number")

    def units(self, text):
        return to_units(self.number(text), self.dbu, f"{self.path} line {self.tokens[self.position - 1][0]}")

    def skip_block(self, name):
        while self.position < len(self.tokens):
            if self.next() == "END" and self.position < len(self.tokens) and self.tokens[self.position][1] == name:
                self.next()
                return
        self.fail(f"no END {name}")

    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in self.SKIPPED_TOP:
                self.statement()
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_block(keyword)
            elif keyword == "MACRO":
                self.macro(self.next())
            elif keyword == "END":
                if self.next() != "LIBRARY":
                    self.fail("END outside a macro")
                break
            else:
                self.fail(f"unexpected {keyword}, which a block abstract does not hold")
        if len(self.macros) != 1:
            raise CannotRun(f"{self.path} holds {len(self.macros)} macros, not one")
        if self.size is None:
            raise CannotRun(f"{self.path} has no SIZE")

    def macro(self, name):
        self.macros.append(name)
        while True:
            keyword = self.next()
            if keyword in self.SKIPPED_MACRO:
                self.statement()
            elif keyword == "FOREIGN":
                words = self.statement()
                if len(words) > 1 and (words[1:3] != ["0", "0"] or words[3:] not in ([], ["N"])):
                    self.fail(f"FOREIGN {' '.join(words)} moves the GDS cell, which this check does not follow")
            elif keyword == "ORIGIN":
                words = self.statement()
                if len(words) != 2 or any(self.number(word) for word in words):
                    self.fail(f"ORIGIN {' '.join(words)} is not 0 0, which this check does not follow")
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail(f"unparsed SIZE {' '.join(words)}")
                self.size = (self.units(words[0]), self.units(words[2]))
            elif keyword == "PIN":
                self.pin(self.next())
            elif keyword == "OBS":
                self.geometry("obstruction")
            elif keyword == "END":
                if self.next() != name:
                    self.fail(f"END does not close macro {name}")
                return
            else:
                self.fail(f"unexpected {keyword} in macro {name}")

    def pin(self, name):
        self.uses[name] = "SIGNAL"
        while True:
            keyword = self.next()
            if keyword in self.SKIPPED_PIN or keyword.startswith("ANTENNA"):
                self.statement()
            elif keyword == "USE":
                words = self.statement()
                if len(words) != 1:
                    self.fail(f"unparsed USE of pin {name}")
                self.uses[name] = words[0]
            elif keyword == "PORT":
                self.geometry(f"pin {name}")
            elif keyword == "END":
                if self.next() != name:
                    self.fail(f"END does not close pin {name}")
                return
            else:
                self.fail(f"unexpected {keyword} in pin {name}")

    def geometry(self, owner):
        layer = None
        while True:
            keyword = self.next()
            line = self.tokens[self.position - 1][0]
            if keyword == "END":
                return
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    self.fail("LAYER without a name")
                layer = words[0]
            elif keyword in ("CLASS", "WIDTH"):
                continue
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    self.fail(f"{keyword} before any LAYER")
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if len(words) < 4 or len(words) % 2 or (keyword == "RECT" and len(words) != 4):
                    self.fail(f"unparsed {keyword} {' '.join(words)}")
                xs = [self.units(word) for word in words[0::2]]
                ys = [self.units(word) for word in words[1::2]]
                self.rectangles.append((layer, owner, kdb.Box(min(xs), min(ys), max(xs), max(ys)), line))
            else:
                self.fail(f"{keyword} in the {owner}, which this check does not read")


def reach(box, die):
    """Return how far a box reaches past the outline, with the sides it crosses."""
    past = (box.top - die.top, die.bottom - box.bottom, die.left - box.left, box.right - die.right)
    return max(past), [side for side, distance in zip(SIDES, past) if distance > 0]


def clear_of_edges(box, die):
    return die.left < box.left and box.right < die.right and die.bottom < box.bottom and box.top < die.top


def edges(sides):
    named = [side for side in SIDES if side in sides]
    if len(named) == 1:
        return f"{named[0]} edge"
    return f"{', '.join(named[:-1])} and {named[-1]} edges"


def counted(count, thing):
    """Give a count of things that end somewhere, such as '1 shape ends' or '2 shapes end'."""
    return f"{count} {thing} ends" if count == 1 else f"{count} {thing}s end"


def placed(distance, dbu):
    """Describe a distance from an edge, negative past it."""
    return f"{distance * dbu:.3f} um inside" if distance >= 0 else f"{-distance * dbu:.3f} um past"


def microns(box, dbu):
    return f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}"


class Tally:
    def __init__(self):
        self.shapes = 0
        self.instances = 0
        self.edge = 0
        self.reach = 0
        self.sides = set()
        self.examples = []

    def add(self, box, die, text, instance):
        distance, sides = reach(box, die)
        if instance:
            self.instances += 1
        else:
            self.shapes += 1
        self.reach = max(self.reach, distance)
        self.sides.update(sides)
        self.examples.append((distance, text))


def shapes_outside(layout, top, die, start):
    """Find every shape and every instance's layer that reaches past the outline.

    The outline is a rectangle, so a shape crosses it exactly when its bounding box does, and the bounding box of
    an instance on one layer is reached by one of the shapes under it. Only the top cell's own shapes and the
    instances of the top cell are looked at.
    """
    dbu = layout.dbu
    tallies = {}
    outer = (top.bbox() + die).enlarged(1000, 1000)
    strips = (kdb.Box(outer.left, die.top, outer.right, outer.top),
              kdb.Box(outer.left, outer.bottom, outer.right, die.bottom),
              kdb.Box(outer.left, outer.bottom, die.left, outer.top),
              kdb.Box(die.right, outer.bottom, outer.right, outer.top))

    # Look up the top cell's own shapes in the strips around the outline
    # A shape in a corner lies in two strips, so it is counted in the first only.
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        tally = tallies.setdefault(index, Tally())
        for number, strip in enumerate(strips):
            for shape in shapes.each_overlapping(strip):
                box = shape.bbox()
                if any(box.overlaps(earlier) for earlier in strips[:number]):
                    continue
                tally.add(box, die, f"top cell {str(shape).split(' ')[0]} at {microns(box, dbu)}", False)
            for shape in shapes.each_touching(strip):
                box = shape.bbox()
                if box.inside(die) and not any(box.touches(earlier) for earlier in strips[:number]):
                    tally.edge += 1
    progress("top cell shapes looked up", start)

    # Check the orientation of every instance below the top cell
    # A bounding box stays exact only under rotations by multiples of 90 degrees.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        for instance in cell.each_inst():
            if not instance.cplx_trans.is_ortho():
                raise CannotRun(f"cell {cell.name} holds {instance.cell.name} at an angle that is not a multiple of "
                                f"90 degrees")

    # Check the instances of the top cell that reach the outline
    layers_of_cell = {}
    count = 0
    for instance in top.each_inst():
        count += 1
        box = instance.bbox()
        if clear_of_edges(box, die):
            continue
        if not instance.cplx_trans.is_ortho():
            raise CannotRun(f"{instance.cell.name} is placed at an angle that is not a multiple of 90 degrees")
        cell_index = instance.cell_index
        if cell_index not in layers_of_cell:
            cell = layout.cell(cell_index)
            layers_of_cell[cell_index] = [index for index in layout.layer_indexes() if not cell.bbox(index).empty()]
        for index in layers_of_cell[cell_index]:
            layer_box = instance.bbox(index)
            tally = tallies.setdefault(index, Tally())
            if layer_box.inside(die):
                if not clear_of_edges(layer_box, die):
                    tally.edge += 1
                continue
            kind = "array of " if instance.is_regular_array() else ""
            tally.add(layer_box, die, f"{kind}{instance.cell.name} placed {instance.dcplx_trans}, "
                      f"on this layer {microns(layer_box, dbu)}", True)
    progress(f"{count} instances of the top cell looked up", start)
    return tallies


def signal_pins(lef):
    """Return {layer: Region} of the abstract's signal pin rectangles."""
    pins = {}
    for layer, owner, box, _ in lef.rectangles:
        if owner.startswith("pin ") and lef.uses[owner[4:]] not in ("POWER", "GROUND"):
            pins.setdefault(layer, kdb.Region()).insert(box)
    return pins


def edge_distance(box, die, side):
    """Return how far a box ends inside one edge of the outline, negative past it."""
    return {"north": die.top - box.top, "south": box.bottom - die.bottom, "west": box.left - die.left,
            "east": die.right - box.right}[side]


def shapes_near_edges(layout, top, die, index, margin, pins):
    """Find the shapes of one layer that end inside the outline but within margin of it, signal pins aside.

    Returns the count of signal pin shapes at the edges and {side: [(distance, text)]}. Labels have no extent
    and are passed over, and shapes past the outline are left to the check of the outline itself. A shape
    counts where any part of it outside the signal pins lies in the band along the edge.
    """
    dbu = layout.dbu
    bands = {"north": kdb.Box(die.left, die.top - margin, die.right, die.top),
             "south": kdb.Box(die.left, die.bottom, die.right, die.bottom + margin),
             "west": kdb.Box(die.left, die.bottom, die.left + margin, die.top),
             "east": kdb.Box(die.right - margin, die.bottom, die.right, die.top)}
    pin_shapes = 0
    found = {}
    for side, band in bands.items():
        iterator = top.begin_shapes_rec_overlapping(index, band)
        while not iterator.at_end():
            shape = iterator.shape()
            polygon = shape.polygon.transformed(iterator.trans()) if not shape.is_text() else None
            if polygon is None or not polygon.bbox().inside(die):
                iterator.next()
                continue
            part = kdb.Region(polygon) & kdb.Region(band)
            if not part.is_empty() and pins is not None:
                rest = part - pins
                if rest.is_empty():
                    pin_shapes += 1
                part = rest
            if not part.is_empty():
                box = polygon.bbox()
                cell = iterator.cell().name
                where = "top cell" if iterator.cell().cell_index() == top.cell_index() else f"in {cell}"
                found.setdefault(side, []).append((edge_distance(box, die, side), f"{where} at {microns(box, dbu)}"))
            iterator.next()
    return pin_shapes, found


def main():
    start = time.time()
    if len(sys.argv) != 5:
        raise SystemExit("usage: outline.py GDS DEF LEF REPORT")
    gds, def_file, lef_file, report_file = sys.argv[1:]
    report = Report()
    if os.path.exists(report_file):
        os.remove(report_file)
    try:
        status = check(gds, def_file, lef_file, report, start)
    except CannotRun as error:
        report.line(f"check-outline: FAIL, cannot run: {error}")
        status = 2
    except Exception as error:
        traceback.print_exc()
        report.line(f"check-outline: FAIL, cannot run: {type(error).__name__} {error}")
        status = 2
    os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
    with open(report_file, "w") as file:
        file.write("\n".join(report.lines) + "\n")
    print(f"report in {report_file}")
    progress("done", start)
    return status


def check(gds, def_file, lef_file, report, start):
    for path in (gds, def_file, lef_file):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} does not exist")
    names = layer_names()
    routing_and_cut = abstract_layers()

    # Read the layout
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    if top.bbox().empty():
        raise CannotRun(f"{gds} has no shapes under its top cell {top.name}")
    progress(f"read {gds}, top cell {top.name}, {layout.cells()} cells", start)

    # Read the outline and the abstract
    design, die = read_outline(def_file, dbu)
    lef = Lef(lef_file, dbu)
    progress(f"read the outline of {def_file} and {len(lef.rectangles)} rectangles of {lef_file}", start)

    # Name every layer that holds shapes
    used = [index for index in layout.layer_indexes() if not top.bbox(index).empty()]
    unnamed = [layout.get_info(index).to_s() for index in used
               if (layout.get_info(index).layer, layout.get_info(index).datatype) not in names]
    if unnamed:
        raise CannotRun(f"layers {' '.join(unnamed)} of {gds} have no name in {LAYER_PROPERTIES}")
    abstract_names = {name for name, _, _ in routing_and_cut}
    unknown = sorted({layer for layer, _, _, _ in lef.rectangles} - abstract_names)
    if unknown:
        raise CannotRun(f"layers {' '.join(unknown)} of {lef_file} are no routing or cut layer of {LAYER_MAP}")

    report.line(f"layout: {gds}, top cell {top.name}")
    report.line(f"outline: DIEAREA of {def_file}, design {design}, {microns(die, dbu)} um")
    report.line(f"abstract: {lef_file}, macro {lef.macros[0]}")
    report.line()

    # Compare the names and sizes
    report.line("## Outline")
    if len({top.name, design, lef.macros[0]}) != 1:
        report.miss(f"the GDS top cell {top.name}, the DEF design {design} and the LEF macro {lef.macros[0]} differ")
    size = kdb.Box(0, 0, *lef.size)
    report.line(f"LEF SIZE {lef.size[0] * dbu:.3f} by {lef.size[1] * dbu:.3f} um")
    if size != die:
        report.miss(f"LEF SIZE spans {microns(size, dbu)} um, the outline {microns(die, dbu)} um")
    report.line()

    # Find the GDS shapes that reach past the outline
    report.line("## GDS shapes past the outline")
    report.line("A shape that ends on the outline is inside it. An instance counts once for each layer of its cell "
                "that reaches past the outline.")
    report.line()
    tallies = shapes_outside(layout, top, die, start)
    rows = []
    misses = []
    examples = []
    for index in used:
        info = layout.get_info(index)
        name = f"{names[(info.layer, info.datatype)]} ({info.layer}/{info.datatype})"
        tally = tallies.get(index, Tally())
        outside = tally.shapes + tally.instances
        rows.append((f"{info.layer}/{info.datatype}", names[(info.layer, info.datatype)], tally.shapes,
                     tally.instances, f"{tally.reach * dbu:.3f}" if outside else "-",
                     " ".join(side for side in SIDES if side in tally.sides) or "-", tally.edge))
        if outside:
            misses.append(f"{name}: {tally.shapes} own shapes and {tally.instances} instances reach up to "
                          f"{tally.reach * dbu:.3f} um past the {edges(tally.sides)}")
            for distance, text in sorted(tally.examples, key=lambda example: -example[0])[:EXAMPLES]:
                examples.append(f"{name} {distance * dbu:.3f} um past, {text}")
    report.table(("layer", "name", "own shapes outside", "instances outside", "farthest um", "edges crossed",
                  "at the edge"), rows)
    for text in misses:
        report.miss(text)
    for text in examples:
        report.line(f"example: {text}")
    if misses:
        report.line()

    # Hold every shape half a spacing inside the outline
    report.line("## Margin to the outline")
    report.line("Every shape but a signal pin must end at least half its layer's least spacing inside the outline, "
                f"so that a neighbour may abut. The spacing is read from {TECH_LEF}, or from the rule values of "
                f"{RULES} for layers that it leaves out. A signal pin of the abstract may end on the edge. Fill "
                f"(datatype {FILL_DATATYPE}) must end its layer's whole fill-to-other spacing inside, from the same "
                f"rule values, and the no-fill datatype ({NO_FILL_DATATYPE}) is a marker. Shapes past the outline are "
                "counted above, and labels have no extent.")
    report.line()
    supply_rectangles = [(layer, owner, box) for layer, owner, box, _ in lef.rectangles
                         if owner.startswith("pin ") and lef.uses[owner[4:]] in ("POWER", "GROUND")]
    bases = {names[(layout.get_info(index).layer, layout.get_info(index).datatype)].split(".")[0]
             for index in used if layout.get_info(index).datatype not in (FILL_DATATYPE, NO_FILL_DATATYPE)}
    margins = layer_margins(sorted(bases | {layer for layer, _, _ in supply_rectangles}))
    fills = fill_margins(sorted({names[(layout.get_info(index).layer, FILL_DATATYPE)].split(".")[0]
                                 for index in used if layout.get_info(index).datatype == FILL_DATATYPE}))
    pins = signal_pins(lef)
    rows = []
    misses = []
    examples = []
    for index in used:
        info = layout.get_info(index)
        full_name = names[(info.layer, info.datatype)]
        name = f"{full_name} ({info.layer}/{info.datatype})"
        base = full_name.split(".")[0]
        if info.datatype == NO_FILL_DATATYPE or margins.get(base, 0) is None:
            rows.append((f"{info.layer}/{info.datatype}", full_name, "-", "marker, no spacing rule", "-", "-", "-",
                         "-", "-"))
            continue
        if info.datatype == FILL_DATATYPE:
            # Hold fill to its whole spacing, with no pin beside it to pass
            spacing, source = fills[base]
            source = f"{source}, whole spacing"
            margin = int(math.ceil(spacing / dbu - 1e-6))
            pin_count, found = shapes_near_edges(layout, top, die, index, margin, None)
        else:
            spacing, source = margins[base]
            margin = int(math.ceil(spacing / 2 / dbu - 1e-6))
            pin_count, found = shapes_near_edges(layout, top, die, index, margin, pins.get(base))
        nearest = min((distance for items in found.values() for distance, _ in items), default=None)
        rows.append((f"{info.layer}/{info.datatype}", full_name, f"{spacing:.3f}", source, f"{margin * dbu:.3f}",
                     pin_count, sum(len(items) for items in found.values()),
                     f"{nearest * dbu:.3f}" if nearest is not None else "-",
                     " ".join(side for side in SIDES if side in found) or "-"))
        for side in SIDES:
            if side not in found:
                continue
            items = sorted(found[side])
            misses.append(f"{name}: {counted(len(items), 'shape')} {placed(items[0][0], dbu)} the {side} edge, "
                          f"{margin * dbu:.3f} um needed")
            for distance, text in items[:EXAMPLES]:
                examples.append(f"{name} {placed(distance, dbu)} the {side} edge, {text}")
    report.table(("layer", "name", "spacing um", "from", "margin um", "signal pin shapes at the edge",
                  "other shapes within the margin", "nearest um", "edges"), rows)

    # Hold the abstract's supply pins to the same margin
    near = {}
    for layer, owner, box in supply_rectangles:
        if not box.inside(die):
            continue
        margin = int(math.ceil(margins[layer][0] / 2 / dbu - 1e-6))
        for side in SIDES:
            distance = edge_distance(box, die, side)
            if distance < margin:
                near.setdefault((owner, layer, side, margin), []).append((distance, box))
    report.line(f"abstract supply pin rectangles: {len(supply_rectangles)}, within their margin: "
                f"{sum(len(items) for items in near.values())}")
    for (owner, layer, side, margin), items in sorted(near.items()):
        distance, box = min(items, key=lambda item: item[0])
        misses.append(f"{owner} on {layer}: {counted(len(items), 'abstract rectangle')} {placed(distance, dbu)} the "
                      f"{side} edge, {margin * dbu:.3f} um needed")
        examples.append(f"{owner} on {layer} {placed(distance, dbu)} the {side} edge, rectangle "
                        f"{microns(box, dbu)}")
    report.line()
    for text in misses:
        report.miss(text)
    for text in examples:
        report.line(f"example: {text}")
    if misses:
        report.line()

    # Compare the abstract with the GDS on each routing and cut layer
    report.line("## Abstract against the GDS")
    report.line("The GDS extent counts drawn, pin and fill shapes. The abstract extent is that of the pin and "
                "obstruction rectangles.")
    report.line()
    rows = []
    misses = []
    examples = []
    routing_cover = kdb.Box()
    for layer, owner, box, line in lef.rectangles:
        if any(layer == name and kind == "routing" for name, kind, _ in routing_and_cut):
            routing_cover += box
    for name, kind, pairs in routing_and_cut:
        extent = kdb.Box()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                extent += top.bbox(index)
        covered = kdb.Box()
        count = 0
        outside = []
        for layer, owner, box, line in lef.rectangles:
            if layer != name:
                continue
            covered += box
            count += 1
            if not box.inside(die):
                outside.append((reach(box, die), owner, box, line))
        result = "covered"
        if kind == "cut" and covered.empty():
            # Hold a cut layer that the abstract leaves out to its metals
            # Every cut lies inside its metal landings, so the abstract covers it where it covers the metals.
            covered = routing_cover
            result = "covered by the metals"
        if extent.empty():
            result = "no GDS shapes"
        elif covered.empty():
            result = "not in the abstract"
            misses.append(f"{name}: the GDS has shapes over {microns(extent, dbu)} um, the abstract none")
        elif not extent.inside(covered):
            short = [f"{side} by {distance * dbu:.3f} um" for side, distance in zip(SIDES, (
                extent.top - covered.top, covered.bottom - extent.bottom,
                covered.left - extent.left, extent.right - covered.right)) if distance > 0]
            result = "under-stated"
            misses.append(f"{name}: the GDS reaches past the abstract on the {', '.join(short)}")
        farthest = max((distance for (distance, _), _, _, _ in outside), default=0)
        if outside:
            sides = {side for (_, crossed), _, _, _ in outside for side in crossed}
            misses.append(f"{name}: {len(outside)} abstract rectangles reach up to {farthest * dbu:.3f} um past the "
                          f"{edges(sides)}")
            (distance, crossed), owner, box, line = max(outside, key=lambda rectangle: rectangle[0][0])
            examples.append(f"{name} {distance * dbu:.3f} um past, {owner} rectangle at line {line}, "
                            f"{microns(box, dbu)}")
        rows.append((name, kind, microns(extent, dbu) if not extent.empty() else "-",
                     microns(covered, dbu) if not covered.empty() else "-", count, len(outside),
                     f"{farthest * dbu:.3f}" if outside else "-", result))
    report.table(("layer", "kind", "GDS extent um", "abstract extent um", "rectangles", "outside the outline",
                  "farthest um", "result"), rows)
    for text in misses:
        report.miss(text)
    for text in examples:
        report.line(f"example: {text}")
    if misses:
        report.line()

    # Give the verdict
    if report.misses:
        report.line(f"check-outline: FAIL, {report.misses} miss{'es' if report.misses > 1 else ''}")
        return 1
    report.line("check-outline: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
