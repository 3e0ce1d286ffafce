# Hold cells by the path that they serve

import argparse
import collections
import re
import sys

HEADER = ("cell kind master area_um2 scene slack_ns check start end end_pin launch_ns capture_ns crpr_ns skew_ns "
          "delay_ns hold_delay_ns hold_cells launch_tree launch_gate launch_tap capture_tree capture_gate capture_tap "
          "hop class constraint").split()
NUMBERS = ("area_um2", "slack_ns", "launch_ns", "capture_ns", "crpr_ns", "skew_ns", "delay_ns", "hold_delay_ns",
           "hold_cells")
CLASSES = (
    ("scan_hop_group", "scan hop inside one gated group"),
    ("scan_hop_between", "scan hop between groups or taps"),
    ("sram_inputs", "SRAM inputs"),
    ("capture_ports", "capture ports"),
    ("scan_ports", "scan ports"),
    ("host_inputs", "host inputs"),
    ("host_outputs", "host outputs"),
    ("fifo_crossing", "shift crossing from FIFO storage"),
    ("other_registers", "other register paths"),
)
CLASS_NAMES = dict(CLASSES)
HOPS = ("wide gate", "narrow gate", "other gate", "other tap", "ungated")
STEPS = {"4_place": "place", "5_cts": "cts", "6_route": "route", "6_fill": "fill", "6_eco": "eco",
         "7_final": "final"}
FLOW_SCRIPTS = {"cts": "cts.tcl", "route": "route.tcl", "eco": "eco.tcl"}
KEPT_MARGIN = 0.02


class CannotRun(Exception):
    pass


def progress(text):
    print(f"hold-classes: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def read_margins(flow_dir):
    """Return {(step, "repair_hold" or "sram_inputs"): margin} from the stage scripts."""
    margins = {}
    for step, script in FLOW_SCRIPTS.items():
        path = f"{flow_dir}/{script}"
        text = read_text(path)
        settings = dict(re.findall(r"^\s*set\s+(\w+)\s+([0-9.]+)\s*$", text, re.M))
        for kind, pattern in (("repair_hold", r"^\s*repair_hold\s+(\S+)(?:\s+[01])?\s*$"),
                              ("sram_inputs", r"^\s*delay_sram_inputs\s+\S+\s+(\S+)\s+\w+\s*$")):
            found = re.findall(pattern, text, re.M)
            if len(found) > 1:
                raise CannotRun(f"{path} calls {kind.replace('_inputs', '')} {len(found)} times")
            if not found:
                continue
            value = found[0]
            if value.startswith("$"):
                if value[1:] not in settings:
                    raise CannotRun(f"{path} does not set {value[1:]}, which its {kind} margin names")
                value = settings[value[1:]]
            margins[(step, kind)] = float(value)
    if ("cts", "repair_hold") not in margins:
        raise CannotRun(f"no repair_hold margin in {flow_dir}/cts.tcl")
    return margins


def read_def(path):
    """Return {instance: master} of a DEF's COMPONENTS section."""
    cells = {}
    declared = None
    try:
        file = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
            elif declared is not None and words[:2] == ["END", "COMPONENTS"]:
                break
            elif declared is not None and words[:1] == ["-"]:
                cells[words[1].replace("\\", "")] = words[2]
    if declared is None or len(cells) != declared:
        raise CannotRun(f"{path} has no complete COMPONENTS section")
    return cells


def read_scene(path, scene):
    """Return the rows of one scene's table by cell, and where its parasitics came from."""
    rows = {}
    lines = read_text(path).splitlines()
    found = re.match(r"# parasitics: (.+)$", lines[0]) if lines else None
    if not found or len(lines) < 2 or lines[1].split("\t") != HEADER:
        raise CannotRun(f"{path} does not begin with its parasitics and the table header")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CannotRun(f"unparsed line {number} of {path}: {line}")
        row = dict(zip(HEADER, fields))
        if row["scene"] != scene:
            raise CannotRun(f"line {number} of {path} is of scene {row['scene']}, not {scene}")
        row["path"] = row["slack_ns"] != "none"
        try:
            row["area_um2"] = float(row["area_um2"])
            for name in NUMBERS[1:] if row["path"] else ():
                row[name] = None if row[name] == "-" else float(row[name])
        except ValueError:
            raise CannotRun(f"unparsed line {number} of {path}: {line}")
        if row["path"] and None in (row["slack_ns"], row["delay_ns"], row["hold_delay_ns"]):
            raise CannotRun(f"unparsed line {number} of {path}: {line}")
        if row["cell"] in rows:
            raise CannotRun(f"{path} lists {row['cell']} twice")
        rows[row["cell"]] = row
    return rows, found.group(1)


def first_stage(stages, name, test=lambda master: True):
    for stage, cells in stages:
        if name in cells and test(cells[name]):
            return stage
    return None


def delay_master(master):
    return master.startswith("sg13g2_dlygate")


def merge(scenes, stages, margins, misses):
    """Return one record per cell, taken from the scene of least hold slack through it."""
    names = set()
    for scene, rows in scenes.items():
        names |= set(rows)
    records = []
    for name in sorted(names):
        missing = [scene for scene, rows in scenes.items() if name not in rows]
        if missing:
            misses.append(f"{name}: no line in the table of {', '.join(missing)}")
            continue
        rows = [scenes[scene][name] for scene in scenes]
        timed = [row for row in rows if row["path"]]
        if not timed:
            misses.append(f"{name} ({rows[0]['master']}): no hold path in any scene, so no class takes it")
            continue
        worst = min(timed, key=lambda row: row["slack_ns"])
        record = dict(worst)
        record["scenes"] = {row["scene"]: row for row in rows}
        if worst["class"] not in CLASS_NAMES:
            misses.append(f"{name}: class {worst['class']} of its worst path in {worst['scene']} is no known class")
            continue

        # Find the step that added the cell and the margin that it worked to
        # A buffer that another step left and hold repair made a delay cell is judged by the margin of the step
        # that made it one, and a buffer that placement left by the first hold repair that kept it.
        stage = first_stage(stages, name)
        if stage is None:
            misses.append(f"{name}: held by no stage DEF, so the step that added it is unknown")
            continue
        record["step"] = STEPS.get(stage, stage)
        margin_kind = "sram_inputs" if record["kind"] == "sram_hold" else "repair_hold"
        margin_step = record["step"]
        if record["kind"] == "other" or (margin_step, margin_kind) not in margins:
            delay_stage = first_stage(stages, name, delay_master)
            margin_step = STEPS.get(delay_stage, delay_stage)
            if (margin_step, margin_kind) not in margins:
                margin_step = next((STEPS.get(later) for later, cells in stages if name in cells
                                    and (STEPS.get(later), margin_kind) in margins), None)
        if (margin_step, margin_kind) not in margins:
            misses.append(f"{name}: first held by {stage}, and no later step with a {margin_kind} margin holds it")
            continue
        record["margin_step"] = margin_step
        record["margin_kind"] = margin_kind
        record["margin"] = margins[(margin_step, margin_kind)]

        # Weigh the skew against what the path would miss without its hold cells
        record["slack_without"] = worst["slack_ns"] - worst["hold_delay_ns"]
        record["deficit"] = record["margin"] - record["slack_without"]
        skew = worst["skew_ns"]
        record["term"] = 0.0
        if skew is not None and record["deficit"] > 0:
            record["term"] = min(1.0, max(0.0, skew) / record["deficit"])

        # Judge the cell at lower margins, alone and with the other cells of its paths
        # Alone, a cell is needed where a scene's worst path through it, less the cell's own delay, misses the
        # margin. With its path, it is needed where that path, less every hold cell on it, misses the margin.
        alone = min(row["slack_ns"] - row["delay_ns"] for row in timed)
        bare = min(row["slack_ns"] - row["hold_delay_ns"] for row in timed)
        record["alone_own"] = alone < record["margin"]
        record["alone_less"] = alone < record["margin"] - KEPT_MARGIN
        record["alone_kept"] = alone < KEPT_MARGIN
        record["path_own"] = bare < record["margin"]
        record["path_kept"] = bare < KEPT_MARGIN
        records.append(record)
    return records


def ns(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def table(lines, header, rows):
    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + " --- |" * len(header))
    for row in rows:
        lines.append("| " + " | ".join(str(item) for item in row) + " |")
    lines.append("")


def share(records, needed=False):
    """Return the area-weighted mean of the skew terms, over the cells whose paths need delay if asked."""
    if needed:
        records = [record for record in records if record["deficit"] > 0]
    area = sum(record["area_um2"] for record in records)
    return "-" if not area else f"{sum(record['area_um2'] * record['term'] for record in records) / area:.3f}"


def area_of(records):
    return f"{sum(record['area_um2'] for record in records):.1f}"


def counts(records, key, order):
    found = collections.Counter(key(record) for record in records)
    return ", ".join(f"{item} {found[item]}" for item in order if found[item])


def report(records, scenes, stages, margins, design, sources):
    lines = [f"# Hold cells by path", "", f"design: {design}"]
    lines += [f"parasitics of {source}" for source in sources]
    lines += ["stages: " + ", ".join(f"{stage} ({len(cells)} components)" for stage, cells in stages), ""]
    scene_order = list(scenes)
    step_order = ["place", "cts", "route", "eco"]
    by_class = collections.defaultdict(list)
    for record in records:
        by_class[record["class"]].append(record)

    # Classes
    lines += ["## Cells by class", ""]
    rows = []
    for title, members in [(title, by_class[key]) for key, title in CLASSES] + [("all", records)]:
        delay = sum(record["delay_ns"] for record in members) / len(members) if members else None
        rows.append([title, len(members), area_of(members), ns(delay),
                     counts(members, lambda r: r["scene"], scene_order), counts(members, lambda r: r["step"], step_order),
                     share(members), share(members, True), sum(1 for record in members if record["constraint"] != "-")])
    table(lines, ["class", "cells", "area um2", "mean delay ns", "scenes that needed them", "step", "skew share",
                  "skew share where needed", "fixed by constraints"], rows)

    # Scan hops by how they leave their gate
    lines += ["## Scan hops by their clock gates", ""]
    rows = []
    for key in ("scan_hop_group", "scan_hop_between"):
        for hop in HOPS:
            members = [record for record in by_class[key] if record["hop"] == hop]
            if members:
                rows.append([CLASS_NAMES[key], hop, len(members), area_of(members), share(members),
                             share(members, True),
                             ns(max((record["skew_ns"] for record in members if record["skew_ns"] is not None),
                                    default=None))])
    table(lines, ["class", "gates", "cells", "area um2", "skew share", "skew share where needed", "largest skew ns"],
          rows)

    # Scan hops by the units of their ends
    lines += ["## Scan hops by the units of their ends, ten largest", ""]
    units = collections.defaultdict(list)
    for record in by_class["scan_hop_group"] + by_class["scan_hop_between"]:
        units[(record["start"].split(".")[0], record["end"].split(".")[0])].append(record)
    largest = sorted(units.items(), key=lambda item: -sum(record["area_um2"] for record in item[1]))[:10]
    rows = [[start, end, len(members), area_of(members), share(members)] for (start, end), members in largest]
    table(lines, ["launch unit", "capture unit", "cells", "area um2", "skew share"], rows)

    # Other register paths by their trees
    lines += ["## Other register paths by the trees of their ends", ""]
    pairs = collections.defaultdict(list)
    for record in by_class["other_registers"]:
        pairs[(record["launch_tree"], record["capture_tree"], record["scene"].split("_")[0])].append(record)
    rows = [[launch, capture, mode, len(members), area_of(members), share(members), share(members, True)]
            for (launch, capture, mode), members in sorted(pairs.items(), key=lambda item: -len(item[1]))]
    table(lines, ["launch tree", "capture tree", "mode", "cells", "area um2", "skew share", "skew share where needed"],
          rows)

    # Steps and margins
    lines += ["## Cells by step and margin", ""]
    rows = []
    for (step, kind), margin in sorted(margins.items(), key=lambda item: (step_order.index(item[0][0]), item[0][1])):
        members = [record for record in records if record["margin_step"] == step and record["margin_kind"] == kind]
        judged = [record for record in members if record["constraint"] == "-"]
        path_own = [record for record in judged if record["path_own"]]
        path_kept = [record for record in judged if record["path_kept"]]
        alone_kept = [record for record in judged if record["alone_kept"]]
        rows.append([step, kind.replace("_", " "), f"{margin:.2f}", len(members), area_of(members),
                     len(members) - len(judged), len(path_own), area_of(path_own), len(path_kept),
                     area_of(path_kept), sum(1 for record in judged if record["alone_less"]), len(alone_kept),
                     area_of(alone_kept)])
    table(lines, ["step", "margin of", "margin ns", "cells", "area um2", "fixed by constraints",
                  "path needs delay at own margin", "area um2", "path needs delay at 0.02 ns", "area um2",
                  "needed alone at margin - 0.02", "needed alone at 0.02 ns", "area um2"], rows)
    placed = [record for record in records if record["step"] == "place"]
    if placed:
        lines += [f"Held at placement already, and judged by the margin of the step in parentheses: "
                  f"{', '.join(record['cell'] + ' (' + record['margin_step'] + ')' for record in placed)}", ""]

    # Margin cut by class
    lines += ["## Cells that stay needed at lower margins, by class", ""]
    rows = []
    for key, title in CLASSES:
        judged = [record for record in by_class[key] if record["constraint"] == "-"]
        path_own = [record for record in judged if record["path_own"]]
        path_kept = [record for record in judged if record["path_kept"]]
        alone_kept = [record for record in judged if record["alone_kept"]]
        rows.append([title, len(judged), area_of(judged), len(path_own), area_of(path_own), len(path_kept),
                     area_of(path_kept), len(alone_kept), area_of(alone_kept)])
    table(lines, ["class", "cells judged", "area um2", "path needs delay at own margin", "area um2",
                  "path needs delay at 0.02 ns", "area um2", "needed alone at 0.02 ns", "area um2"], rows)

    # Cells that the constraints fix
    lines += ["## Cells that the constraints' minimum delays need", ""]
    rows = []
    for constraint in sorted({record["constraint"] for record in records} - {"-"}):
        members = [record for record in records if record["constraint"] == constraint]
        rows.append([constraint, len(members), area_of(members),
                     counts(members, lambda r: CLASS_NAMES[r["class"]], [title for _, title in CLASSES]),
                     counts(members, lambda r: r["scene"], scene_order),
                     sum(1 for record in members if any(
                         row["path"] and row["constraint"] == "-" and row["slack_ns"] - row["hold_delay_ns"]
                         < record["margin"] for row in record["scenes"].values()))])
    table(lines, ["constraint", "cells", "area um2", "class", "scenes", "also needed by another scene's path"], rows)

    # Largest paths, with and without the constraints' minimum delays
    paths = collections.defaultdict(list)
    for record in records:
        paths[(record["scene"], record["start"], record["end"])].append(record)
    for title, test in (("Largest paths by the area of the cells that they need", lambda record: True),
                        ("Largest paths outside the constraints' minimum delays",
                         lambda record: record["constraint"] == "-")):
        lines += [f"## {title}", ""]
        chosen = [item for item in paths.items() if test(item[1][0])]
        largest = sorted(chosen, key=lambda item: -sum(record["area_um2"] for record in item[1]))[:10]
        rows = []
        for (scene, start, end), members in largest:
            first = members[0]
            rows.append([start, end, CLASS_NAMES[first["class"]], scene, len(members), area_of(members),
                         ns(first["hold_delay_ns"]), ns(first["slack_ns"]), ns(first["slack_without"]),
                         ns(first["skew_ns"])])
        table(lines, ["start", "end", "class", "scene", "cells", "area um2", "hold cell delay ns", "slack ns",
                      "slack without them ns", "skew ns"], rows)

    # Other delay cells
    others = [record for record in records if record["kind"] == "other"]
    lines += ["## Other delay cells outside the trees", ""]
    rows = []
    for record in others:
        delay_stage = first_stage(stages, record["cell"], delay_master)
        rows.append([record["cell"], record["master"], record["step"], STEPS.get(delay_stage, delay_stage),
                     CLASS_NAMES[record["class"]], record["scene"], record["start"], record["end"]])
    table(lines, ["cell", "master", "added by", "made a delay cell by", "class", "scene", "start", "end"], rows)
    return lines


def write_cells(path, records):
    header = ["cell", "kind", "master", "area_um2", "step", "margin_step", "margin_ns", "class", "hop", "scene",
              "slack_ns", "delay_ns", "hold_delay_ns", "slack_without_ns", "skew_ns", "deficit_ns", "skew_term",
              "constraint", "path_needs_delay_at_0.02", "needed_alone_at_0.02", "start", "end"]
    with open(path, "w") as file:
        file.write("\t".join(header) + "\n")
        for record in records:
            values = [record["cell"], record["kind"], record["master"], f"{record['area_um2']:.3f}", record["step"],
                      record["margin_step"], f"{record['margin']:.2f}", record["class"], record["hop"],
                      record["scene"], ns(record["slack_ns"], 5), ns(record["delay_ns"], 5),
                      ns(record["hold_delay_ns"], 5), ns(record["slack_without"], 5), ns(record["skew_ns"], 5),
                      ns(record["deficit"], 5), f"{record['term']:.4f}", record["constraint"],
                      "yes" if record["path_kept"] else "no", "yes" if record["alone_kept"] else "no",
                      record["start"], record["end"]]
            file.write("\t".join(values) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scene", action="append", required=True, help="NAME=TABLE of one mode and corner")
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in the order of the flow")
    parser.add_argument("--flow", required=True, help="folder of the stage scripts")
    parser.add_argument("--design", required=True, help="the database that the scenes timed")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cells", required=True)
    options = parser.parse_args()
    try:
        margins = read_margins(options.flow)
        progress("margins " + ", ".join(f"{step} {kind.replace('_', ' ')} {margin}"
                                        for (step, kind), margin in margins.items()))
        stages = []
        for item in options.stage:
            stage, path = item.split("=", 1)
            progress(f"reading the components of {path}")
            stages.append((stage, read_def(path)))
        scenes = {}
        sources = []
        for item in options.scene:
            scene, path = item.split("=", 1)
            scenes[scene], source = read_scene(path, scene)
            sources.append(f"{scene}: {source}")
            progress(f"{scene}: {len(scenes[scene])} cells in {path}")
        misses = []
        records = merge(scenes, stages, margins, misses)
    except CannotRun as error:
        print(f"hold-classes: FAIL, cannot run: {error}")
        return 1
    if misses:
        for miss in misses:
            print(f"MISS: {miss}")
        print(f"hold-classes: FAIL, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
        return 1
    lines = report(records, scenes, stages, margins, options.design, sources)
    lines.append("hold-classes: PASS")
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    write_cells(options.cells, records)
    print("\n".join(lines))
    print(f"report in {options.report}, cells in {options.cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
