# Faulty netlist copies
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_chains import read_netlist, trace_chains  # noqa: E402


# Find the text of one instance by its name, escaped or plain
def instance_span(text, name):
    escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else \
        r"\b" + re.escape(name) + r"\s"
    match = re.search(r"(?m)^\s*\S+\s+" + escaped + r"\s*\(", text)
    if match is None:
        raise SystemExit("faults: no instance %s in the netlist" % name)
    end = text.index(";", match.end())
    return match.start(), end


# Replace what one pin of an instance connects to
def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    body = text[start:end]
    pattern = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    if not pattern.search(body):
        raise SystemExit("faults: %s has no pin %s" % (name, pin))
    body = pattern.sub("." + pin + "(" + net + ")", body, count=1)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut-chain", "reset-in-shift", "no-reset"])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--instances", default="u_update*.walk_busy*")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Tie the scan input of the middle flop of one chain low
    if options.fault in ("cut-chain", "reset-in-shift"):
        instances, aliases = read_netlist(options.netlist)
        chains, _, _, faults = trace_chains(instances, aliases)
        flops = chains[options.chain][2]
        if chains[options.chain][3] is not None or len(flops) < 3:
            raise SystemExit("faults: chain %d of the netlist is already broken" % options.chain)
        victim = flops[len(flops) // 2]
        if options.fault == "cut-chain":
            text = rewire(text, victim, "SCD", "1'b0")
            print("faults: chain %d cut at flop %d of %d, %s, whose SCD is tied low"
                  % (options.chain, len(flops) // 2 + 1, len(flops), victim))
        else:
            text = rewire(text, victim, "RESET_B", "core_rst_n")
            print("faults: flop %d of %d on chain %d, %s, cleared straight from core_rst_n"
                  % (len(flops) // 2 + 1, len(flops), options.chain, victim))

    # Take the reset off a group of flops
    if options.fault == "no-reset":
        names = [match.group(1) for match in re.finditer(r"(?m)^\s*sg13g2_s?df\S*\s+\\?(\S+)\s*\(", text)]
        victims = [name for name in names if fnmatch.fnmatchcase(name, options.instances)]
        if not victims:
            raise SystemExit("faults: no flop matches %s" % options.instances)
        for victim in victims:
            text = rewire(text, victim, "RESET_B", "1'b1")
        print("faults: reset taken off %d flops: %s" % (len(victims), ", ".join(victims)))

    os.makedirs(os.path.dirname(os.path.abspath(options.copy)), exist_ok=True)
    with open(options.copy, "w") as handle:
        handle.write(text)
    print("faults: wrote %s" % options.copy)


if __name__ == "__main__":
    main()
