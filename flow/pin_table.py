#!/usr/bin/env python3
# Pin table from a final DEF

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_table.py FINAL_DEF COMMIT TABLE")
    source, commit, table = sys.argv[1:]
    with open(source) as file:
        text = file.read()

    # Find the units and the pin section
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"pin_table: no units or no pin section in {source}")
    dbu = int(units.group(1))

    # Read each signal pin
    rows = []
    statements = [s for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            sys.exit(f"pin_table: unparsed statement {statement.strip()[:60]}")
        if "+ SPECIAL" in statement:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        point = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", statement)
        if len(shapes) != 1 or not point:
            sys.exit(f"pin_table: {name.group(1)} has {len(shapes)} shapes or is not placed upright")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = (int(value) for value in point.groups())
        rows.append((name.group(1), layer, (x + int(x1)) / dbu, (y + int(y1)) / dbu,
                     (x + int(x2)) / dbu, (y + int(y2)) / dbu))
    if len(statements) != int(section.group(1)):
        sys.exit(f"pin_table: {len(statements)} pins read, the section gives {section.group(1)}")

    # Write the table
    with open(table, "w") as file:
        file.write(f"# Signal pin shapes of release {commit}, written by flow/pin_table.py from its final DEF\n")
        file.write("# name layer x1 y1 x2 y2 (um)\n")
        for row in sorted(rows):
            file.write("%s %s %.3f %.3f %.3f %.3f\n" % row)
    print(f"pin_table: {len(rows)} signal pins of {commit} written to {table}")


if __name__ == "__main__":
    main()
