# Results of the kit's density deck

import glob
import os
import re
import sys

import klayout.rdb as rdb

# Global TopMetal2 rules, which the chip meets and the block cannot, since it draws no TopMetal2
CHIP_RULES = ("TM2.c", "TM2.d")


class CannotRun(Exception):
    pass


def only_file(folder, pattern):
    found = glob.glob(os.path.join(folder, pattern))
    if len(found) != 1:
        raise CannotRun(f"{len(found)} files {pattern} in {folder}, one expected")
    return found[0]


def read_markers(path):
    """Return {rule: (markers, [(ratio %, window)])} from the deck's report database."""
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    markers = {}
    for category in database.each_category():
        ratios = []
        for item in database.each_item_per_category(category.rdb_id()):
            ratio = None
            window = ""
            for value in item.each_value():
                text = value.string() if value.is_string() else value.to_s()
                match = re.search(r"ratio_percent\s*:\s*([0-9.]+)", text)
                if match:
                    ratio = float(match.group(1))
                match = re.search(r"(window|chip)_bbox_um\s*:\s*(.*)", text)
                if match:
                    window = match.group(2).strip()
            ratios.append((ratio, window))
        markers[category.name()] = (category.num_items(), ratios)
    return markers


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: density_deck.py RUN_FOLDER STATUS REPORT")
    folder, status, report_file = sys.argv[1:]
    lines = []

    def line(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        verdict = judge(folder, status, line)
    except CannotRun as error:
        line(f"density-deck: FAIL, cannot run: {error}")
        verdict = 2
    with open(report_file, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"report in {report_file}")
    return verdict


def judge(folder, status, line):
    # Read the deck's log and markers
    log_file = only_file(folder, "*_density.log")
    with open(log_file, errors="replace") as file:
        log = file.read()
    finished = re.search(r"density table completed in ([0-9.]+) seconds", log)
    if not finished:
        raise CannotRun(f"the deck did not finish, see {log_file}")
    if status not in ("0", "1"):
        raise CannotRun(f"the runner exited with status {status}, see {folder}/run.log")
    rules = []
    for rule in re.findall(r"Executing rule (\S+)", log):
        if rule not in rules:
            rules.append(rule)
    if not rules:
        raise CannotRun(f"{log_file} names no rule that the deck ran")
    markers = read_markers(only_file(folder, "*_density.lyrdb"))
    unknown = sorted(set(markers) - set(rules))
    if unknown:
        raise CannotRun(f"markers of rules that the log does not name: {', '.join(unknown)}")
    total = sum(count for count, _ in markers.values())
    if (total > 0) != (status == "1"):
        raise CannotRun(f"the runner exited with status {status} on {total} markers")

    # List every rule with its markers
    line(f"deck: {log_file}, {finished.group(1)} s inside KLayout")
    line()
    line("| rule | markers | worst window % | where |")
    line("| --- | --- | --- | --- |")
    owned = []
    for rule in rules:
        count, ratios = markers.get(rule, (0, []))
        worst = "-"
        where = "-"
        known = [(ratio, window) for ratio, window in ratios if ratio is not None]
        if known:
            ratio, where = min(known) if rule.endswith((".h", ".j", ".c", ".g", ".g2")) else max(known)
            worst = f"{ratio:.2f}"
        line(f"| {rule} | {count} | {worst} | {where} |")
        if count and rule not in CHIP_RULES:
            owned.append(f"{rule} ({count})")
    line()

    # Copy the deck's own density table
    for name, density, limits in re.findall(r"(\S+)\s+Density % =\s*([0-9.]+)%\s*(\[[^\]]*\])?", log):
        line(f"{name}: {density}% {limits}".rstrip())
    line()

    chip = [f"{rule} ({markers[rule][0]})" for rule in CHIP_RULES if markers.get(rule, (0,))[0]]
    if chip:
        line(f"chip's rules with markers, not counted: {', '.join(chip)}")
    if owned:
        line(f"density-deck: FAIL, markers in {', '.join(owned)}")
        return 1
    line(f"density-deck: PASS, {len(rules)} rules ran, none of the block's layers has a marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
