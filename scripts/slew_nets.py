#!/usr/bin/env python3
# ============================================================================
# slew_nets.py  Driver, fanout and length of the nets of given pins
# ============================================================================
"""Print a table of the nets that hold the given pins, read from a routed DEF."""

import argparse
import re
import sys


def net_table(def_path, pins):
    with open(def_path) as source:
        text = source.read()
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    masters = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M)}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    wanted = {tuple(pin.rsplit("/", 1)) for pin in pins}
    rows = []
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+")[0]
        terminals = [(instance.replace("\\", ""), pin) for instance, pin in
                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        found = wanted.intersection(terminals)
        if not found:
            continue
        length = 0
        for segment in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)",
                                  statement):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        drivers = [(instance, pin) for instance, pin in terminals
                   if instance != "PIN" and pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO")]
        driver = drivers[0] if drivers else ("PIN", words[1])
        rows.append((words[1], "%s/%s" % driver, masters.get(driver[0], "port"), len(terminals) - 1,
                     length / 1000.0, len(found)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("pins", help="file with one INSTANCE/PIN a line")
    arguments = parser.parse_args()
    with open(arguments.pins) as source:
        pins = [line.strip().replace("\\", "") for line in source if line.strip()]
    rows = net_table(arguments.def_path, pins)
    print("%-28s %-36s %-16s %6s %9s %5s" % ("Net", "Driver", "Cell", "Loads", "Length", "Pins"))
    for row in sorted(rows, key=lambda row: -row[4]):
        print("%-28s %-36s %-16s %6d %9.1f %5d" % row)
    if not rows:
        print("slew_nets: no net holds the given pins")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
