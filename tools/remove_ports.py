# Netlist copy without some output ports
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Find the header of the top module
    header = re.search(r"(?m)^\s*module\s+" + re.escape(options.top) + r"\s*\(([^;]*)\)\s*;", text)
    if header is None:
        sys.exit("remove_ports: no module %s in %s" % (options.top, options.netlist))
    ports = [port.strip() for port in header.group(1).split(",")]
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit("remove_ports: module %s has no end" % options.top)

    # Take each port off the list and declare its net as a wire
    body = text[header.end():body_end]
    for port in options.port:
        if port not in ports:
            sys.exit("remove_ports: %s is no port of %s" % (port, options.top))
        ports.remove(port)
        declaration = re.compile(r"(?m)^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;\n?")
        wire = re.compile(r"(?m)^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        replacement = "" if wire.search(body) else r"\1wire\2" + port + ";\n"
        body, count = declaration.subn(replacement, body)
        if count != 1:
            sys.exit("remove_ports: %d output declarations of %s" % (count, port))
        print("remove_ports: %s taken off %s" % (port, options.top))

    # Write the copy
    new_header = text[header.start():header.start(1)] + ", ".join(ports) + text[header.end(1):header.end()]
    with open(options.copy, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])
    print("remove_ports: wrote %s" % options.copy)


if __name__ == "__main__":
    main()
