#!/usr/bin/env python3
# ============================================================================
# change_table.py  Table of the metal change's cells for the specification
# ============================================================================
import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/scripts")
from change_list import parse  # noqa: E402

OUTPUTS = ("Y", "X", "Q", "GCLK")


def cones(cells):
    """Function of each mapped gate, from the ports and registers it feeds."""
    driver = {}
    for name, master, pins in cells:
        for pin, net in pins:
            if pin in OUTPUTS:
                driver[net] = name
    inputs = {name: [net for pin, net in pins if pin not in OUTPUTS] for name, master, pins in cells}
    output = {name: next(net for pin, net in pins if pin in OUTPUTS) for name, master, pins in cells}
    functions = {}

    def mark(net, label):
        stack = [net]
        while stack:
            name = driver.get(stack.pop())
            if name is None or name in functions or "u_register" in name or "u_copy" in name:
                continue
            functions[name] = label
            stack += inputs[name]

    for name, master, pins in cells:
        match = re.match(r"gen_read\[(\d+)\]", name)
        if match:
            functions[name] = "read-back of bit %s" % match.group(1)
    mark("result_valid_next", "result valid: load AND sum bin >= copy")
    for name, master, pins in cells:
        if name.endswith("u_register_gate") or name == "u_register_load":
            for pin, net in pins:
                if pin == "GATE" or (pin == "A" and name == "u_register_load"):
                    mark(net, "word 8 write decode")
    for name, master, pins in cells:
        if name not in functions and master not in ("sg13g2_sdfrbpq_1", "sg13g2_slgcp_1"):
            fed = [other for other, _, other_pins in cells if any(net == output[name] for _, net in other_pins)]
            functions[name] = "word 8 select" if any("gen_read" in other for other in fed) else "word 8 decode"
    return functions


def describe(name, functions):
    match = re.match(r"gen_bit\[(\d+)\]\.u_(register|copy)$", name)
    if match:
        bit, kind = match.groups()
        return "RANGE_START bit %s" % bit if kind == "register" else "frame copy of bit %s" % bit
    match = re.match(r"gen_group\[(\d+)\]\.u_(register|copy)_gate$", name)
    if match:
        group, kind = int(match.group(1)), match.group(2)
        bits = "%d and %d" % (2 * group, 2 * group + 1) if group < 4 else "8"
        return "clock gate of %s bits %s" % ("register" if kind == "register" else "copy", bits)
    match = re.match(r"gen_group\[(\d+)\]\.u_(register|copy)_gate_delay_\d+_", name)
    if match:
        return "clock delay of the %s gate %s" % match.group(2, 1)
    if name == "u_register_load":
        return "buffer of the register load enable"
    if name.startswith("scan_en_branch"):
        return "scan enable branch"
    if name.startswith("core_reset_n_branch"):
        return "core reset branch"
    if name.startswith("buffer_"):
        return "slew buffer"
    if name.startswith("hold_"):
        return "hold delay"
    return functions.get(name, "comparison")


def read_used(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "group", "function", "connections"]:
            sys.exit("change_table: %s has no header of the used-spare list" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit("change_table: unparsed line in %s: %r" % (path, line))
            rows.append(dict(zip(header, fields)))
    return rows


def spare_counts(def_path, prefix="spare_"):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*-\s+%s\d+_(?!tie)\S+\s+(sg13g2_\w+)" % prefix)
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="the change netlist mapped onto spare functions")
    parser.add_argument("--used", required=True, action="append", help="used-spare list of each revision")
    parser.add_argument("--names", required=True, action="append", help="the revision of each list")
    parser.add_argument("--def", dest="def_path", required=True, help="a metal DEF, for the spare totals")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, _, cells = parse(open(args.change).read())
    functions = cones(cells)
    lists = [read_used(path) for path in args.used]
    # The revisions share every cell of the change; each may mend hold with
    # cells of its own
    first = lists[0]

    def shared(rows):
        return sorted((row["instance"], row["function"]) for row in rows if not row["function"].startswith("hold_"))

    extras = []
    for name, rows in zip(args.names[1:], lists[1:]):
        if shared(rows) != shared(first):
            sys.exit("change_table: revision %s uses other spares than %s" % (name, args.names[0]))
        known = {row["instance"] for row in first}
        extras += [(name, row) for row in rows if row["instance"] not in known]

    lines = [".. Generated by scripts/change_table.py from the change netlist and the used-spare lists",
             ".. of the metal layouts; do not edit.", ""]
    lines += [".. table:: Cells of the change", ""]
    rows = []
    for row in sorted(first, key=lambda row: (describe(row["function"], functions), int(row["group"]), row["instance"])):
        connections = " ".join(field.replace("\\", "") for field in row["connections"].split())
        rows.append((describe(row["function"], functions), row["instance"], row["group"], connections))
    widths = [max(len(header), max(len(row[index]) for row in rows))
              for index, header in enumerate(("Function", "Spare", "Group", "Pins and nets"))]
    rule = "  ".join("=" * width for width in widths)
    lines += ["   " + rule,
              "   " + "  ".join(text.ljust(width) for text, width in zip(("Function", "Spare", "Group", "Pins and nets"), widths)).rstrip(),
              "   " + rule]
    lines += ["   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += ["   " + rule, ""]

    if extras:
        lines += [".. table:: Hold cells of one revision alone", ""]
        extra_rows = [(name, describe(row["function"], functions), row["instance"], row["group"]) for name, row in extras]
        widths = [max(len(header), max(len(row[index]) for row in extra_rows))
                  for index, header in enumerate(("Revision", "Function", "Spare", "Group"))]
        rule = "   " + "  ".join("=" * width for width in widths)
        lines += [rule, "   " + "  ".join(text.ljust(width) for text, width in
                                       zip(("Revision", "Function", "Spare", "Group"), widths)).rstrip(), rule]
        lines += ["   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in extra_rows]
        lines += [rule, ""]

    totals = spare_counts(args.def_path)
    used = collections.Counter(row["master"] for row in first)
    lines += [".. table:: Spares by type, in the base's metal revision", ""]
    type_rule = "   ================  =====  ====  ====="
    lines += [type_rule, "   Type              Total  Used  Left", type_rule]
    for master in sorted(totals):
        lines.append("   %-16s  %5d  %4d  %5d" % (master, totals[master], used[master], totals[master] - used[master]))
    lines.append("   %-16s  %5d  %4d  %5d" % ("all", sum(totals.values()), sum(used.values()),
                                               sum(totals.values()) - sum(used.values())))
    lines += [type_rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("change table: %d cells, %d spares left" % (len(rows), sum(totals.values()) - sum(used.values())))


if __name__ == "__main__":
    main()
