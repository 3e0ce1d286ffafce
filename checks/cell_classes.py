# Cells that the flow adds, by class

import argparse
import collections
import re
import sys

# Classes of added cells by instance name
# Each entry gives the class, the part of it and the pattern that the name begins with. The first match wins,
# and a cell that matches none is reported under other.
ADDED = (
    ("clock trees", "designed core_clk tree: trunk, feet, branches, taps", r"core_(trunk|foot|branch|tap)_"),
    ("clock trees", "SRAM channel buffers", r"u_\w+_sram_channel\d"),
    ("clock trees", "forwarded-clock trees", r"(dn|up)_(capture|registers|gates|gated|gate_drive|root)"),
    ("clock trees", "wide gated groups by location", r"core_(gated|gate_drive)"),
    ("clock trees", "tree builder's buffers and loads", r"clk(buf|load)_"),
    ("clock trees", "split for fanout", r"clock_split\d"),
    ("clock trees", "padding", r"clock_pad_"),
    ("clock trees", "clock mux select chains", r"select_chain\d"),
    ("reset and scan_en trees", "scan_en tree", r"scan_enable_\d+_buffer$"),
    ("reset and scan_en trees", "reset trees", r"(\w+_)?reset(_\d+)?_\d+_buffer$"),
    ("fanout repair", "fanout buffers", r"fanout\d"),
    ("slew and capacitance repair", "slew, load and wire buffers", r"(load_slew|max_cap|max_length|wire)\d"),
    ("slew and capacitance repair", "buffers of drive-1 gates on long nets", r"long_drive\d"),
    ("setup repair", "rebuffering", r"rebuffer\d"),
    ("setup repair", "split loads and cloned drivers", r"(split|clone)\d"),
    ("setup repair", "rebuilt logic", r"remap\d"),
    ("hold repair", "hold buffers and delay cells", r"hold\d"),
    ("hold repair", "SRAM input delay cells", r"sram_hold\d"),
    ("hold repair", "scan input delay cells of the update loop", r"scan_hold\d"),
    ("hold repair", "buffers behind hold cells with far loads", r"hold_drive\d"),
    ("port buffers", "input and output buffers", r"(input|output)\d+$"),
    ("ties", "shared tie cells", r"tie_(high|low)_\d+_cell$"),
    ("pin diodes", "input pin diodes", r"pin_diode_"),
    ("pin diodes", "antenna repair diodes", r"ANTENNA_"),
    ("spares", "spare groups", r"spare_"),
    ("revision cells", "revision ties", r"\S*u_revision\W"),
)
ORDER = ("scan swap", "clock trees", "reset and scan_en trees", "fanout repair", "slew and capacitance repair",
         "setup repair", "hold repair", "port buffers", "ties", "pin diodes", "spares", "revision cells",
         "synthesis buffers removed", "other")

# Kinds of synthesized cells that the flow takes out
BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")

NOTES = (
    "Counts in parentheses are cells changed in place, which add area but no cells.",
    "The placer's timing-driven repair names its buffers rebuffer, as setup repair does, so the names do not tell",
    "the two apart.",
    "Resized cells are counted under setup repair, but repair_design, setup and hold repair, size_long_drivers",
    "and the placer's timing-driven repair all resize, and the names do not tell which resized a cell.",
    "Synthesized inverters and logic are taken out by the placer's repair and by setup repair's rebuilt logic.",
    "Revision cells come from synthesis and are kept, so they add nothing unless the flow makes new ones.",
)


class CannotRun(Exception):
    pass


def progress(text):
    print(f"cell-classes: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    """Return each master's area in um2 and class."""
    masters = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = [None, None]
            elif name and words[:1] == ["CLASS"] and masters[name][1] is None:
                masters[name][1] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name][0] = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                name = None
    for name, (area, kind) in masters.items():
        if area is None or kind is None:
            raise CannotRun(f"{name} has no SIZE or CLASS in {' '.join(paths)}")
    return masters


def read_netlist(path):
    text = read_text(path)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise CannotRun(f"{path} does not hold exactly one module")
    cells = {}
    for name_master in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master, name = name_master.groups()
        if master != "module":
            cells[name.lstrip("\\")] = master
    return cells


def read_def(path):
    cells = {}
    declared = None
    for line in read_text(path).splitlines():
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


def read_twins(path):
    found = re.search(r"^set scan_twins \{([^}]*)\}", read_text(path), re.M)
    if not found or len(found.group(1).split()) % 2:
        raise CannotRun(f"{path} sets no scan_twins pairs")
    words = found.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def area_of(masters, master, name):
    if master not in masters:
        raise CannotRun(f"{name} is a {master}, which no LEF holds")
    return masters[master][0]


def count_stage(synthesis, cells, masters, twins):
    """Return the rows of one stage as {(class, part, pattern): [cells, changed, area]}, with the logic and
    spacer totals and the unclassified name patterns."""
    rows = collections.defaultdict(lambda: [0, 0, 0.0])
    others = collections.defaultdict(collections.Counter)
    logic = [0, 0.0]
    spacers = [0, 0.0]
    for name, master in cells.items():
        area = area_of(masters, master, name)
        kind = masters[master][1]
        if kind == "BLOCK":
            continue
        if kind == "CORE SPACER":
            spacers[0] += 1
            spacers[1] += area
            continue
        logic[0] += 1
        logic[1] += area
        if name in synthesis:
            synthesized = synthesis[name]
            twin = twins.get(synthesized, synthesized)
            if twin != synthesized:
                row = rows[("scan swap", "flops swapped for their scan twins", "")]
                row[1] += 1
                row[2] += area_of(masters, twin, name) - area_of(masters, synthesized, name)
            if master != twin:
                row = rows[("setup repair", "resized synthesized cells, area change", "")]
                row[1] += 1
                row[2] += area - area_of(masters, twin, name)
            continue
        for group, part, pattern in ADDED:
            if re.match(pattern, name):
                row = rows[(group, part, pattern)]
                break
        else:
            shape = re.sub(r"\d+", "#", name)
            others[shape][master] += 1
            row = rows[("other", shape, "")]
        row[0] += 1
        row[2] += area
    for name, master in synthesis.items():
        if name in cells:
            continue
        if masters[master][1] == "BLOCK":
            raise CannotRun(f"macro {name} of the netlist is not in the layout")
        if BUFFER.match(master):
            row = rows[("synthesis buffers removed", "synthesized buffers taken out", "")]
        elif TIE.match(master):
            row = rows[("ties", "synthesized tie cells replaced", "")]
        else:
            row = rows[("setup repair", "synthesized inverters and logic taken out", "")]
        row[0] -= 1
        row[2] -= masters[master][0]
    return rows, logic, spacers, others


def share(area, added):
    return f"{100 * area / added:.1f}%" if added else "-"


def cells_text(row):
    return f"{row[0]}" if not row[1] else f"{row[0]} ({row[1]})" if row[0] else f"({row[1]})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        masters = read_lef(options.lef)
        twins = read_twins(options.settings)
        progress(f"reading {options.netlist}")
        synthesis = read_netlist(options.netlist)
        for name, master in synthesis.items():
            area_of(masters, master, name)
        standard = [name for name, master in synthesis.items() if masters[master][1] != "BLOCK"]
        synth_area = sum(masters[synthesis[name]][0] for name in standard)
        stages = []
        for entry in options.stage:
            stage, _, path = entry.partition("=")
            progress(f"reading {stage} from {path}")
            stages.append((stage, path, *count_stage(synthesis, read_def(path), masters, twins)))
    except CannotRun as error:
        print(f"cell-classes: FAIL, cannot run: {error}")
        return 2

    lines = [f"netlist: {options.netlist}, {len(standard)} standard cells, {synth_area:.1f} um2",
             f"areas: cell sizes in {' '.join(options.lef)}", ""]
    misses = []
    for stage, path, rows, logic, spacers, others in stages:
        added = logic[1] - synth_area
        total = [sum(row[0] for row in rows.values()), sum(row[2] for row in rows.values())]
        if total[0] != logic[0] - len(standard) or abs(total[1] - added) > 0.01:
            print(f"cell-classes: FAIL, the rows of {stage} do not add up to its cells")
            return 2
        lines += [f"## {stage}: {path}",
                  "| class | part | name begins | cells | area um2 | share of added |",
                  "| --- | --- | --- | --- | --- | --- |"]
        for key in sorted(rows, key=lambda key: (ORDER.index(key[0]), -abs(rows[key][2]))):
            group, part, pattern = key
            row = rows[key]
            pattern = pattern.replace("|", "\\|") or "-"
            lines.append(f"| {group} | {part} | {pattern} | {cells_text(row)} | {row[2]:.1f} | "
                         f"{share(row[2], added)} |")
        lines += [f"| added since synthesis | | | {total[0]} | {total[1]:.1f} | {share(added, added)} |",
                  f"| logic cells, fill and decap left out | | | {logic[0]} | {logic[1]:.1f} | "
                  f"{logic[1] / synth_area:.3f} x synthesis |",
                  f"| fill and decap cells | | | {spacers[0]} | {spacers[1]:.1f} | |", ""]
        for shape, kinds in sorted(others.items()):
            text = ", ".join(f"{count} {master}" for master, count in kinds.most_common())
            count = sum(kinds.values())
            misses.append(f"{stage}: no class for {shape}, {count} cell{'s' if count != 1 else ''} ({text})")

    # Sum each class over the stages
    names = [stage[0] for stage in stages]
    lines += ["## Classes by stage, area um2",
              f"| class | {' | '.join(names)} | share of added at {names[-1]} |",
              f"|{' --- |' * (len(names) + 2)}"]
    for group in ORDER:
        sums = [sum(row[2] for key, row in stage[2].items() if key[0] == group) for stage in stages]
        if any(sums) or group in ("revision cells", "other"):
            last = share(sums[-1], stages[-1][3][1] - synth_area)
            lines.append(f"| {group} | {' | '.join(f'{value:.1f}' for value in sums)} | {last} |")
    lines += ["", "## Growth by stage",
              "| stage | logic cells | logic area um2 | added cells | added um2 | over the stage before um2 |",
              "| --- | --- | --- | --- | --- | --- |",
              f"| synthesis | {len(standard)} | {synth_area:.1f} | - | - | - |"]
    before = synth_area
    for stage, path, rows, logic, spacers, others in stages:
        lines.append(f"| {stage} | {logic[0]} | {logic[1]:.1f} | {logic[0] - len(standard)} | "
                     f"{logic[1] - synth_area:.1f} | {logic[1] - before:+.1f} |")
        before = logic[1]
    lines += [""] + list(NOTES) + [""]
    lines += [f"MISS: {miss}" for miss in misses]
    verdict = f"FAIL, {len(misses)} miss{'es' if len(misses) != 1 else ''}" if misses else "PASS"
    lines.append(f"cell-classes: {verdict}")

    try:
        with open(options.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"cell-classes: FAIL, cannot write {options.report}: {error.strerror}")
        return 2
    for stage, path, rows, logic, spacers, others in stages:
        print(f"cell-classes: {stage}: {logic[0]} logic cells, {logic[1] - synth_area:.1f} um2 added since synthesis")
    for line in lines:
        if line.startswith(("MISS", "cell-classes")):
            print(line)
    print(f"report in {options.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
