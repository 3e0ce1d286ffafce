# Scan chain trace
import argparse
import os
import re
import sys

CHAINS = 16
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERT_CELLS = re.compile(r"^sg13g2_inv_")
OUTPUT_PINS = {"X", "Y"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


# Read the instances as {name: (cell, {pin: net})} and the net pairs of assign statements
def read_netlist(path):
    with open(path) as handle:
        items = list(tokens(handle.read()))
    instances = {}
    aliases = []
    index = 0

    # Read one net reference: a name, a bus bit or a constant
    def reference(position):
        kind, text = items[position]
        position += 1
        if kind == "name" and position + 2 < len(items) and items[position] == ("mark", "["):
            text = "%s[%s]" % (text, items[position + 1][1])
            position += 3
        return text, position

    while index < len(items):
        kind, text = items[index]
        if kind != "name" or text in ("module", "endmodule", "input", "output", "inout", "wire", "reg"):
            while index < len(items) and items[index] != ("mark", ";") and items[index] != ("name", "endmodule"):
                index += 1
            index += 1
            continue
        if text == "assign":
            left, index = reference(index + 1)
            index += 1
            right, index = reference(index)
            aliases.append((left, right))
            index += 1
            continue

        # Read an instance with named connections
        cell = text
        name = items[index + 1][1]
        index += 2
        if items[index] != ("mark", "("):
            raise SystemExit("scan: cannot read the statement at %s %s" % (cell, name))
        pins = {}
        index += 1
        while items[index] != ("mark", ")"):
            if items[index] == ("mark", ","):
                index += 1
                continue
            if items[index] != ("mark", "."):
                raise SystemExit("scan: cannot read a connection of %s" % name)
            pin = items[index + 1][1]
            index += 3
            if items[index] == ("mark", ")"):
                net = None
            elif items[index] == ("mark", "{"):
                while items[index] != ("mark", "}"):
                    index += 1
                index += 1
                net = None
            else:
                net, index = reference(index)
            index += 1
            pins[pin] = net
        index += 2
        instances[name] = (cell, pins)
    return instances, aliases


# Read each chain's length and end flops from the flow's chain report
def read_flow_report(path):
    lengths = {}
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = [field.strip() for field in line.strip().strip("|").split("|")]
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
            if len(fields) >= 5 and fields[0].isdigit():
                ends[int(fields[0])] = (fields[3], fields[4])
    return lengths, ends


# Follow each chain from scan_in to scan_out
def trace_chains(instances, aliases):

    # Join the nets that assign statements join
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    sinks = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                sinks.setdefault(root(net), []).append((name, pin))
    port_of = {}
    for chain in range(CHAINS):
        port_of.setdefault(root("scan_out[%d]" % chain), []).append(chain)

    # Trace scan_en back through its tree of buffers and inverter pairs
    drivers = {}
    for name, (cell, pins) in instances.items():
        if PASS_CELLS.match(cell) and pins.get("X") and pins.get("A"):
            drivers[root(pins["X"])] = (root(pins["A"]), 0)
        elif INVERT_CELLS.match(cell) and pins.get("Y") and pins.get("A"):
            drivers[root(pins["Y"])] = (root(pins["A"]), 1)

    def source(net):
        net = root(net)
        inversions = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net, flip = drivers[net]
            inversions += flip
        return net if inversions % 2 == 0 else "not " + net

    enable = root("scan_en")

    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    print("scan: %d instances, %d scan flops" % (len(instances), len(scan_flops)), flush=True)

    # Follow a net through buffers and inverters to scan inputs and scan outputs
    def reach(net, inversions, seen):
        found = []
        net = root(net)
        if net in seen:
            return found
        seen.add(net)
        for chain in port_of.get(net, []):
            found.append(("port", chain, inversions))
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if pin == "SCD":
                found.append(("flop", name, inversions))
            elif pin == "A" and (PASS_CELLS.match(cell) or INVERT_CELLS.match(cell)):
                output = next((pins[out] for out in OUTPUT_PINS if pins.get(out)), None)
                if output is not None:
                    flip = 1 if INVERT_CELLS.match(cell) else 0
                    found.extend(reach(output, inversions + flip, seen))
        return found

    chains = []
    faults = []
    chained = set()
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        inversions = 0
        flops = []
        fault = None
        while True:
            found = reach(net, inversions, set())
            flop_links = [item for item in found if item[0] == "flop"]
            port_links = [item for item in found if item[0] == "port"]
            if len(flop_links) == 1 and not port_links:
                name = flop_links[0][1]
                inversions = flop_links[0][2]
                if name in chained:
                    fault = "%s is reached twice" % name
                    break
                chained.add(name)
                flops.append(name)
                pins = instances[name][1]
                if pins.get("SCE") is None or source(pins["SCE"]) != enable:
                    fault = "%s has SCE on %s, not scan_en" % (name, pins.get("SCE"))
                    break
                if pins.get("Q"):
                    net = pins["Q"]
                elif pins.get("Q_N"):
                    net = pins["Q_N"]
                    inversions += 1
                else:
                    fault = "%s drives nothing" % name
                    break
                continue
            if not flop_links and [item[1] for item in port_links] == [chain]:
                inversions = port_links[0][2]
                break
            if not flop_links and not port_links:
                fault = "the chain stops after %d flops, at %s" % (len(flops), flops[-1] if flops else net)
            else:
                targets = [item[1] for item in found]
                fault = "the chain forks after %d flops, to %s" % (len(flops), ", ".join(str(t) for t in targets[:4]))
            break
        chains.append((len(flops), inversions % 2, flops, fault))
        if fault:
            faults.append("chain %d: %s" % (chain, fault))
        print("scan: chain %d traced, %d flops%s" % (chain, len(flops), ", " + fault if fault else ""), flush=True)

    unchained = sorted(scan_flops - chained)
    if unchained:
        faults.append("%d scan flops on no chain, such as %s" % (len(unchained), unchained[0]))
    return chains, scan_flops, chained, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--flow-report", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    print("scan: reading %s" % options.netlist, flush=True)
    instances, aliases = read_netlist(options.netlist)
    chains, scan_flops, chained, faults = trace_chains(instances, aliases)

    # Compare with the lengths that the flow reports
    if os.path.exists(options.flow_report):
        flow_lengths, flow_ends = read_flow_report(options.flow_report)
    else:
        flow_lengths, flow_ends = {}, {}
        faults.append("no chain report %s from the flow" % options.flow_report)
    for chain in range(CHAINS):
        if chain not in flow_lengths:
            faults.append("chain %d: missing from %s" % (chain, options.flow_report))
        elif chains[chain][3] is None and flow_lengths[chain] != chains[chain][0]:
            faults.append("chain %d: %d flops traced, %d in the flow's report" % (chain, chains[chain][0],
                                                                                flow_lengths[chain]))
        if chain in flow_ends and chains[chain][3] is None and chains[chain][2] \
                and (chains[chain][2][0], chains[chain][2][-1]) != flow_ends[chain]:
            faults.append("chain %d: ends %s and %s traced, %s and %s in the flow's report"
                          % ((chain, chains[chain][2][0], chains[chain][2][-1]) + flow_ends[chain]))

    # Take the flow's lengths for the simulation, so that it judges them too
    expected = [flow_lengths.get(chain, chains[chain][0]) for chain in range(CHAINS)]
    with open(options.include, "w") as handle:
        handle.write("localparam integer CHAIN_LENGTH [0:15] = '{%s};\n" % ", ".join(str(n) for n in expected))
        handle.write("localparam integer CHAIN_INVERTED [0:15] = '{%s};\n"
                     % ", ".join(str(chain[1]) for chain in chains))

    with open(options.table, "w") as handle:
        handle.write("| chain | traced flops | flow report | inverted | first | last | trace |\n")
        handle.write("| --- | --- | --- | --- | --- | --- | --- |\n")
        for number, (length, inverted, flops, fault) in enumerate(chains):
            handle.write("| %d | %d | %s | %s | %s | %s | %s |\n" % (
                number, length, flow_lengths.get(number, "none"), "yes" if inverted else "no",
                flops[0] if flops else "", flops[-1] if flops else "", fault or "ok"))
        handle.write("\n%d scan flops, %d on chains\n" % (len(scan_flops), len(chained)))
        for fault in faults:
            handle.write("trace fault: %s\n" % fault)

    for fault in faults:
        print("scan: trace fault: %s" % fault, flush=True)
    print("scan: trace %s, %d flops on 16 chains" % ("failed" if faults else "passed", len(chained)), flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
