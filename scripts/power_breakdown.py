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
import subprocess
import sys
import time
from collections import defaultdict

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(PROJECT_ROOT, "checks"))

from common import last_line, run_bench  # noqa: E402
from netlist import Netlist  # noqa: E402
from workload_power import BENCH, SCOPE, WINDOWS, instance_power, pin_rates, window_activity  # noqa: E402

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
CLOCK_PORTS = ("clk_core", "clk_cfg")
TIMED_RUN_SECONDS = 3 * 3600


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


def timed_sources(netlist_path, work, delay_ns):
    """Rename the routed block and wrap it with its data inputs delayed, for a run with annotated delays.

    The bench changes inputs at the clock edge of the port, which a register behind the clock tree would take
    in the same cycle. Every data input therefore arrives the given time after the edge, which must lie beyond
    the tree's insertion delay and within the port budgets."""
    with open(netlist_path) as source:
        text = source.read()
    header = re.search(r"^module linlithgow_bf \((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError("no module linlithgow_bf in %s" % netlist_path)
    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    declarations = {name: (direction, width or "") for direction, width, name
                    in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)}
    missing = [port for port in ports if port not in declarations]
    if missing:
        raise ValueError("ports without a declaration: %s" % ", ".join(missing))

    routed = os.path.join(work, "routed.v")
    with open(routed, "w") as target:
        target.write(text[:header.start()] + "module linlithgow_bf_routed (" + text[header.start(1):])

    lines = ["`timescale 1ns/1ps", "module linlithgow_bf (%s);" % ", ".join(ports)]
    connections = []
    for port in ports:
        direction, width = declarations[port]
        lines.append("    %s %s%s;" % (direction, width + " " if width else "", port))
        if direction == "input" and port not in CLOCK_PORTS:
            lines.append("    wire %s%s_delayed;" % (width + " " if width else "", port))
            lines.append("    assign #(%.3f) %s_delayed = %s;" % (delay_ns, port, port))
            connections.append(".%s(%s_delayed)" % (port, port))
        else:
            connections.append(".%s(%s)" % (port, port))
    lines.append("    linlithgow_bf_routed u_routed (%s);" % ", ".join(connections))
    lines.append("endmodule")
    wrapper = os.path.join(work, "delayed_inputs.v")
    with open(wrapper, "w") as target:
        target.write("\n".join(lines) + "\n")
    return [routed, wrapper], SCOPE + ".u_routed"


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
    parser.add_argument("--power", required=True,
                        help="command that runs the instance power script, with {script} and {log}")
    parser.add_argument("--sdf", help="delays at the typical corner; the simulator command then takes {sdf} and "
                        "{scope}, and the data inputs are delayed")
    parser.add_argument("--input-delay", type=float, default=3.0, help="data input delay in ns in a timed run")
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

        sources = [arguments.netlist]
        scope = SCOPE
        simulate = arguments.simulate
        seconds = 900
        if arguments.sdf:
            if not os.path.isfile(arguments.sdf):
                raise ValueError("%s is missing" % arguments.sdf)
            sources, scope = timed_sources(arguments.netlist, arguments.work, arguments.input_delay)
            simulate = simulate.format(sdf=os.path.abspath(arguments.sdf), scope=scope)
            seconds = TIMED_RUN_SECONDS
        sources.append(BENCH)

        status, text, log_path = run_bench(simulate, sources, ["+test=workload"], arguments.work, "workload.log",
                                           seconds=seconds, folder=PROJECT_ROOT)
        # The simulator's own notes on annotation and timing checks come in brackets
        notes = [line for line in text.splitlines() if line.startswith("[")]
        if status != 0 or last_line("\n".join(line for line in text.splitlines() if not line.startswith("["))) \
                != "BENCH PASS":
            raise ValueError("the workload run on the netlist did not pass (log %s)" % log_path)
        if arguments.sdf and not any(line.startswith("[sdf]") for line in notes):
            raise ValueError("the timed run reports no annotation (log %s)" % log_path)
        windows = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M)}

        tables = {}
        for name, start, end in WINDOWS:
            print("%s window %.3f to %.3f ns" % (name, windows[start], windows[end]))
            net_saif = window_activity(simulate, arguments.window, sources, arguments.work, name, windows[start],
                                       windows[end], scope=scope, seconds=seconds)
            rates = os.path.abspath(os.path.join(arguments.work, "%s_pins.tsv" % name))
            pin_count = pin_rates(net_saif, netlist, rates)
            rows, unannotated = instance_power(arguments.power, arguments.work, name, arguments.def_file,
                                               arguments.spef, rates, "typ_1p20V_25C")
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
    if arguments.sdf:
        activity = "netlist run with typical-corner delays, data inputs %.3f ns after the clock edge" \
            % arguments.input_delay
    else:
        activity = "zero-delay netlist run"
    lines = [
        "activity           %s" % activity,
        "load window        %10.3f ns   sign-off workload %10.3f ns" % (load_ns, figures["workload_ns"]),
        "load standard cells %9.3f mW   sign-off %9.3f mW   difference %+.2f%%" % (load * 1e3, signoff, difference),
        "load macros        %10.3f mW   sign-off %9.3f mW" % (tables["load"][1] * 1e3, figures["macro_power_mw"]),
        "idle standard cells %9.3f mW   %.1f%% of load" % (idle * 1e3, 100.0 * idle / load),
        "idle macros        %10.3f mW" % (tables["idle"][1] * 1e3),
    ]
    if abs(load_ns - figures["workload_ns"]) > 0.001:
        lines.append("note: the load window is not sign-off's workload window, so the totals differ by that too")
    if abs(difference) > AGREEMENT_PERCENT:
        lines.append("note: the load total differs from sign-off's by more than %.0f%%; the sign-off column holds "
                     "its figure for each unit, from which the cause can be traced" % AGREEMENT_PERCENT)
    lines.extend("simulator %s" % note for note in notes)
    lines.append("run time %.0f s" % (time.time() - started))
    print("\n".join(lines))
    with open(os.path.join(arguments.out, "summary.txt"), "w") as target:
        target.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
