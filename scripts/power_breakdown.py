#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Standard-cell power by unit and class
# ============================================================================
"""Break the standard-cell power of a routed layout down by unit and class, for the load and idle windows of the
workload at the typical corner, and set the load total beside sign-off's figure."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(PROJECT_ROOT, "checks"))

from common import last_line, run_bench  # noqa: E402
from idle_power import BENCH, WINDOWS, window_activity  # noqa: E402
from netlist import Netlist  # noqa: E402

CLASSES = (
    ("clock_tree",  "clock tree"),
    ("clock_gates", "clock gates"),
    ("flop_clock",  "flop clock"),
    ("flop_other",  "flop other"),
    ("logic",       "logic"),
    ("data_nets",   "data nets"),
    ("leakage",     "leakage"),
)

# Cells that the layout adds carry no unit prefix and get a row of their own
LAYOUT_ROWS = (
    ("clock buffers",   r"clkbuf_|clkload"),
    ("scan enable",     r"scan_enable_"),
    ("hold buffers",    r"hold\d"),
    ("repair buffers",  r"rebuffer\d|fanout\d|load_slew\d|split\d|wire\d|max_length\d"),
    ("port buffers",    r"input\d|output\d"),
    ("spares",          r"spare_"),
    ("ties and diodes", r"constant_tie|bank_diode|ANTENNA|PHY_|TAP_|FILLER_"),
)

AGREEMENT_PERCENT = 2.0
ANNOTATION_PERCENT = 1.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def signoff_figures(path):
    """Workload power and window of a sign-off run."""
    with open(path) as source:
        figures = json.load(source).get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw", "workload_ns") if name not in figures]
    if missing:
        raise ValueError("%s holds no %s; it must come from a sign-off run that included the power check"
                         % (path, ", ".join(missing)))
    return figures


def pin_rates(net_saif, netlist, path):
    """Write transitions a second and the share of time high for every cell pin, from its net."""
    with open(net_saif) as source:
        text = source.read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration:
        raise ValueError("no duration in %s" % net_saif)
    seconds = int(duration.group(1)) * 1e-12

    nets = {}
    for match in re.finditer(r"^\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX \d+\)\s*\(TC (\d+)\)\)\s*$", text, re.M):
        name, low, high, toggles = match.groups()
        known = int(low) + int(high)
        nets[re.sub(r"\\(.)", r"\1", name)] = (int(toggles) / seconds, int(high) / known if known else 0.0)
    if not nets:
        raise ValueError("no net activity in %s" % net_saif)

    count = 0
    with open(path, "w") as target:
        for instance, (_, pins) in netlist.instances.items():
            for pin, net in pins.items():
                net = netlist.net_of(net)
                if net in nets:
                    target.write("%s\t%s\t%.6g\t%.6g\n" % (instance, pin, *nets[net]))
                    count += 1
    return count


def instance_power(arguments, name, rates):
    """Run the power script on one window's activity and read its table."""
    table = os.path.abspath(os.path.join(arguments.work, "%s_instances.tsv" % name))
    log = os.path.abspath(os.path.join(arguments.work, "%s_power.log" % name))
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, BREAKDOWN_DEF=os.path.abspath(arguments.def_file),
                       BREAKDOWN_SPEF=os.path.abspath(arguments.spef), BREAKDOWN_ACTIVITY=rates,
                       BREAKDOWN_TABLE=table)
    result = subprocess.run(shlex.split(arguments.power.format(log=log)), cwd=PROJECT_ROOT, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    summary = re.search(r"^breakdown: (\d+) instances, (\d+) flop clock pins, (\d+) pins without activity$",
                        result.stdout, re.M)
    if result.returncode != 0 or not summary or "breakdown: table written" not in result.stdout:
        raise ValueError("the power script failed on the %s window (log %s)" % (name, log))
    print("%s window: %s" % (name, summary.group(0)[len("breakdown: "):]))

    with open(table) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if len(rows) != int(summary.group(1)):
        raise ValueError("%s holds %d of %s instances" % (table, len(rows), summary.group(1)))
    return rows, int(summary.group(3))


# ----------------------------------------------------------------------------
# Units and classes
# ----------------------------------------------------------------------------

def unit_of(instance):
    for row, pattern in LAYOUT_ROWS:
        if re.match(pattern, instance):
            return row
    if "." not in instance:
        return "top level"
    return re.sub(r"\[\d+\]", "[*]", instance.split(".", 1)[0])


def split_classes(row):
    """Share one instance's power out over the classes, in W."""
    internal = float(row["internal_w"])
    switching = float(row["switching_w"])
    shares = dict.fromkeys((key for key, _ in CLASSES), 0.0)
    shares["leakage"] = float(row["leakage_w"])
    if row["role"] == "clock":
        gate = row["cell"].startswith("sg13g2_slgcp") or row["cell"].startswith("sg13g2_lgcp")
        shares["clock_gates" if gate else "clock_tree"] += internal
        shares["clock_tree"] += switching
        return shares
    if row["role"] == "flop":
        clock_pin = float(row["clock_pin_w"])
        shares["flop_clock"] = clock_pin
        shares["flop_other"] = internal - clock_pin
    else:
        shares["logic"] = internal
    shares["data_nets"] = switching
    return shares


def breakdown(rows):
    """Power in W by unit and class, standard cells only, and the macros' total."""
    units = defaultdict(lambda: dict.fromkeys((key for key, _ in CLASSES), 0.0))
    macros = 0.0
    for row in rows:
        if row["role"] == "macro":
            macros += float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
            continue
        unit = units[unit_of(row["instance"])]
        for key, value in split_classes(row).items():
            unit[key] += value
    return units, macros


def signoff_units(report):
    """Standard-cell power in W by unit from sign-off's own instance table, where the run left one."""
    path = os.path.join(os.path.dirname(os.path.abspath(report)), "power", "instances.tsv")
    if not os.path.exists(path):
        return None
    units = defaultdict(float)
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if not row["cell"].startswith("sg13g2_"):
                continue
            units[unit_of(row["instance"])] += float(row["total_w"])
    return units


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def write_tables(name, units, folder, reference=None):
    """Print the window's table in mW and write it as TSV and text."""
    order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    totals = {key: sum(units[unit][key] for unit in units) for key, _ in CLASSES}
    total = sum(totals.values())
    headings = [title for _, title in CLASSES] + ["total", "share"]
    if reference is not None:
        headings.append("sign-off")

    lines = ["%-18s" % "unit (mW)" + "".join("%12s" % heading for heading in headings)]
    records = [["unit"] + [key + "_mw" for key, _ in CLASSES] + ["total_mw", "share_pct"]
               + (["signoff_mw"] if reference is not None else [])]
    for unit in order + ["total"]:
        values = totals if unit == "total" else units[unit]
        unit_total = sum(values.values())
        cells = [values[key] * 1e3 for key, _ in CLASSES] + [unit_total * 1e3, 100.0 * unit_total / total]
        if reference is not None:
            cells.append((sum(reference.values()) if unit == "total" else reference.get(unit, 0.0)) * 1e3)
        lines.append("%-18s" % unit + "".join("%12.3f" % value for value in cells))
        records.append([unit] + ["%.4f" % value for value in cells])

    text = "\n".join(lines)
    print("\n%s window, standard cells\n%s\n" % (name, text))
    with open(os.path.join(folder, "breakdown_%s.txt" % name), "w") as target:
        target.write(text + "\n")
    with open(os.path.join(folder, "breakdown_%s.tsv" % name), "w") as target:
        csv.writer(target, delimiter="\t", lineterminator="\n").writerows(records)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="parasitics at the typical corner from sign-off's run")
    parser.add_argument("--report", required=True, help="report.json of sign-off's run on the same layout")
    parser.add_argument("--work", required=True, help="folder for logs and activity")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, to which the netlist, bench and plusargs are added")
    parser.add_argument("--window", required=True,
                        help="simulator options for an activity window, with {file} {scope} {start_ps} {end_ps}")
    parser.add_argument("--power", required=True, help="command that runs power_breakdown.tcl, with {log}")
    arguments = parser.parse_args()
    started = time.time()

    try:
        for path in (arguments.netlist, arguments.def_file, arguments.spef, arguments.report):
            if not os.path.isfile(path):
                raise ValueError("%s is missing" % path)
        figures = signoff_figures(arguments.report)
        os.makedirs(arguments.work, exist_ok=True)
        os.makedirs(arguments.out, exist_ok=True)
        netlist = Netlist(arguments.netlist)

        status, text, log_path = run_bench(arguments.simulate, [arguments.netlist, BENCH], ["+test=workload"],
                                           arguments.work, "workload.log", folder=PROJECT_ROOT)
        if status != 0 or last_line(text) != "BENCH PASS":
            raise ValueError("the workload run on the netlist did not pass (log %s)" % log_path)
        windows = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M)}

        tables = {}
        for name, start, end in WINDOWS:
            print("%s window %.3f to %.3f ns" % (name, windows[start], windows[end]))
            net_saif = window_activity(arguments, arguments.netlist, name, windows[start], windows[end])
            rates = os.path.abspath(os.path.join(arguments.work, "%s_pins.tsv" % name))
            pin_count = pin_rates(net_saif, netlist, rates)
            rows, unannotated = instance_power(arguments, name, rates)
            # Pins left without activity would take a propagated guess
            if unannotated > ANNOTATION_PERCENT / 100.0 * (pin_count + unannotated):
                raise ValueError("%d pins have no activity in the %s window" % (unannotated, name))
            tables[name] = breakdown(rows)
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print("POWER BREAKDOWN FAIL: %s" % error)
        return 1

    load_ns = windows["load_end_ns"] - windows["load_start_ns"]
    load = write_tables("load", tables["load"][0], arguments.out, signoff_units(arguments.report))
    idle = write_tables("idle", tables["idle"][0], arguments.out)

    signoff = figures["power_mw"] - figures["macro_power_mw"]
    difference = 100.0 * (load * 1e3 - signoff) / signoff
    lines = [
        "load window        %10.3f ns   sign-off workload %10.3f ns" % (load_ns, figures["workload_ns"]),
        "load standard cells %9.3f mW   sign-off %9.3f mW   difference %+.2f%%" % (load * 1e3, signoff, difference),
        "load macros        %10.3f mW   sign-off %9.3f mW" % (tables["load"][1] * 1e3, figures["macro_power_mw"]),
        "idle standard cells %9.3f mW   %.1f%% of load" % (idle * 1e3, 100.0 * idle / load),
    ]
    if abs(load_ns - figures["workload_ns"]) > 0.001:
        lines.append("note: the load window is not sign-off's workload window, so the totals differ by that too")
    if abs(difference) > AGREEMENT_PERCENT:
        lines.append("note: the load total differs from sign-off's by more than %.0f%%; the sign-off column holds "
                     "its figure for each unit, from which the cause can be traced" % AGREEMENT_PERCENT)
    lines.append("run time %.0f s" % (time.time() - started))
    print("\n".join(lines))
    with open(os.path.join(arguments.out, "summary.txt"), "w") as target:
        target.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
