# Netlist copy with one gate changed
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--into", default="sg13g2_nor2_1")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Turn the first instance of the cell into the other cell, which has the same pins
    pattern = re.compile(r"(?m)^(\s*)" + re.escape(options.cell) + r"(\s+)(\\\S+|\S+)(\s*\()")
    match = pattern.search(text)
    if match is None:
        sys.exit("swapped gate: no instance of %s in %s" % (options.cell, options.netlist))
    text = text[:match.start()] + match.group(1) + options.into + text[match.start(2):]
    print("swapped gate: %s %s is now %s" % (options.cell, match.group(3), options.into))

    with open(options.copy, "w") as handle:
        handle.write(text)
    print("swapped gate: wrote %s" % options.copy)


if __name__ == "__main__":
    main()
