# Workload agreement across runs
import argparse
import collections
import os
import re
import sys

STAMP = r"(?:\[[0-9.]+ ns\] )?"
COLUMNS = ["configuration digest", "counter digest", "profile 0", "profile 1", "profile 2", "port digest"]
PREFIXES = {"workload": "workload", "offset_mixed": "offset"}
PORT_LINE = (re.compile(r"^ports: digest"), re.compile(r"^ports: digest ([0-9a-f]{16})$"))


# Lines of one test, as (kind, start, full match)
def test_lines(prefix):
    return [
        ("configuration digest", re.compile(r"^%s%s: configuration digest" % (STAMP, prefix)),
         re.compile(r"^%s%s: configuration digest ([0-9a-f]{16})$" % (STAMP, prefix))),
        ("counter digest", re.compile(r"^%s%s: counter digest" % (STAMP, prefix)),
         re.compile(r"^%s%s: counter digest ([0-9a-f]{16})$" % (STAMP, prefix))),
        ("profile", re.compile(r"^%s%s: profile [0-9]+ counted" % (STAMP, prefix)),
         re.compile(r"^%s%s: profile ([0-2]) counted ([0-9]+) records in ([0-9]+) bins$" % (STAMP, prefix))),
        ("port digest",) + PORT_LINE,
    ]


DESIGNS = {"rtl": "RTL", "synth": "synthesized netlist", "final": "final netlist"}
TIMEOUT_STATUS = 124


def progress(text):
    print("check-workload-same: %s" % text, flush=True)


def read_text(path):
    if not os.path.exists(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read().strip()


# Describe a run from its name, such as final-seed2
def describe(name):
    if name.startswith("offset-"):
        name = name[len("offset-"):]
    design, _, start = name.partition("-")
    if start == "four-state":
        return DESIGNS.get(design, design), "simulator, four states", "unknown (X)"
    if start == "verilator":
        return DESIGNS.get(design, design), "Verilator, as sign-off builds it", "zeros"
    if start.startswith("seed"):
        start_text = "random, seed %s" % start[4:]
    else:
        start_text = start
    return DESIGNS.get(design, design), "simulator, two-state build", start_text


# Read the workload lines of one log as {column: value} and list what is wrong with them
def read_log(path, lines):
    values = {}
    faults = []
    passed = False
    failed = False
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
                continue
            if line.startswith("BENCH FAIL"):
                failed = True
                continue
            for kind, start, full in lines:
                if not start.match(line):
                    continue
                match = full.match(line)
                if match is None:
                    faults.append("unparsed line '%s'" % line)
                    break
                if kind == "profile":
                    column = "profile %s" % match.group(1)
                    value = "%s in %s bins" % (match.group(2), match.group(3))
                else:
                    column = kind
                    value = match.group(1)
                if column in values:
                    faults.append("%s printed twice" % column)
                values[column] = value
                break
    if failed:
        faults.append("BENCH FAIL")
    elif not passed:
        faults.append("no BENCH PASS")
    return values, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of NAME.log, NAME.status, NAME.args, NAME.seconds")
    parser.add_argument("--report", required=True)
    parser.add_argument("runs", nargs="+")
    options = parser.parse_args()

    # Read every run, with its test from its plusargs
    results = {}
    tests = {}
    for name in options.runs:
        base = os.path.join(options.folder, name)
        status = read_text(base + ".status")
        plusargs = read_text(base + ".args") or ""
        match = re.search(r"\+test=(\S+)", plusargs)
        test = match.group(1) if match else "workload"
        tests[name] = test
        faults = []
        values = {}
        if test not in PREFIXES:
            faults.append("no lines known for test %s" % test)
        if status is None or not status.isdigit():
            faults.append("no exit status")
        elif int(status) == TIMEOUT_STATUS:
            faults.append("timed out")
        elif int(status) != 0:
            faults.append("the simulator ended with %s" % status)
        if os.path.exists(base + ".log"):
            values, log_faults = read_log(base + ".log", test_lines(PREFIXES.get(test, test)))
            faults.extend(log_faults)
        else:
            faults.append("no log")
        for column in COLUMNS:
            if column not in values:
                faults.append("no %s line" % column)
        results[name] = (values, faults, plusargs, read_text(base + ".seconds") or "")

    # Take the value of most runs of a test in each column, the first run's on a tie
    for test in sorted(set(tests.values())):
        names = [name for name in options.runs if tests[name] == test]
        first = names[0]
        for column in COLUMNS:
            counts = collections.Counter(results[name][0][column] for name in names if column in results[name][0])
            if not counts:
                continue
            agreed = max(counts, key=lambda value: (counts[value], value == results[first][0].get(column)))
            for name in names:
                values, faults = results[name][0], results[name][1]
                if column in values and values[column] != agreed:
                    faults.append("differs in %s, %s against %s" % (column, values[column], agreed))

    # Write the table
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("Workload from one seed on every simulator, netlist and start, and offset_mixed in each "
                     "simulator\n\n")
        handle.write("| run | design | simulator | start | plusargs | configuration digest | counter digest "
                     "| profile 0 | profile 1 | profile 2 | port digest | seconds | result |\n")
        handle.write("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n")
        for name in options.runs:
            values, faults, plusargs, seconds = results[name]
            design, simulator, start = describe(name)
            cells = [name, design, simulator, start, plusargs.strip()]
            cells += [values.get(column, "none") for column in COLUMNS]
            cells += [seconds, "; ".join(faults) if faults else "agrees"]
            handle.write("| %s |\n" % " | ".join(cells))
        bad = [name for name in options.runs if results[name][1]]
        handle.write("\nresult: %s\n" % ("FAIL, %s" % " ".join(bad) if bad else "PASS"))

    # Judge
    for name in options.runs:
        values, faults = results[name][0], results[name][1]
        if faults:
            for fault in faults:
                progress("%s: %s" % (name, fault))
        else:
            progress("%s agrees, %s" % (name, ", ".join(values[column] for column in COLUMNS)))
    bad = [name for name in options.runs if results[name][1]]
    if bad:
        progress("FAILED in %d of %d runs: %s, report %s" % (len(bad), len(options.runs), " ".join(bad),
                                                              options.report))
        return 1
    progress("passed, %d runs agree, report %s" % (len(options.runs), options.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
