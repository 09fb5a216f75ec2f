#!/usr/bin/env python3
# ============================================================================
# grade_power.py  Average power of the 135 MHz grade
# ============================================================================
"""Weigh full load and idle at one frame per 576 clk_core cycles, and hold the average to its aim."""

import argparse
import csv
import json
import os
import re
import shutil
import sys

from common import verdict
from delay_power import TIMED_ACTIVITY, WINDOW_TOLERANCE_NS, ZERO_DELAY_ACTIVITY, CannotRun, breakdown, \
    signoff_power

# A frame of 512 busy cycles in every 576
FRAME_CYCLES = 512
PERIOD_CYCLES = 576
AIM_MW = 123.0
DELAY_AIM_MW = 130.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def idle_power(folder, activity):
    """Standard-cell and macro power in the idle window of one breakdown, in mW."""
    summary_path = os.path.join(folder, "summary.txt")
    table_path = os.path.join(folder, "breakdown_idle.tsv")
    for path in (summary_path, table_path):
        if not os.path.isfile(path):
            raise CannotRun("%s is missing" % path)
    with open(summary_path) as source:
        summary = source.read()
    found = re.search(r"^activity\s+(.*)$", summary, re.M)
    if not found or not found.group(1).startswith(activity):
        raise CannotRun("%s is not from a %s" % (summary_path, activity))
    found = re.search(r"^idle macros\s+([\d.]+) mW", summary, re.M)
    if not found:
        raise CannotRun("%s gives no idle macro power" % summary_path)
    macros = float(found.group(1))
    cells = None
    with open(table_path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row.get("unit") == "total":
                try:
                    cells = float(row["total_mw"])
                except (KeyError, TypeError, ValueError):
                    raise CannotRun("%s has an unreadable total row" % table_path)
    if cells is None:
        raise CannotRun("%s has no total row" % table_path)
    return cells, macros


def average(busy_mw, idle_mw):
    return (FRAME_CYCLES * busy_mw + (PERIOD_CYCLES - FRAME_CYCLES) * idle_mw) / PERIOD_CYCLES


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def judge(report, zero_folder, timed_folder, with_delays, quiet=False):
    """Print the grade's average power and return whether it meets the aim asked for."""
    power_mw, workload_ns = signoff_power(report)
    zero_ns, zero = breakdown(zero_folder, ZERO_DELAY_ACTIVITY)
    if abs(zero_ns - workload_ns) > WINDOW_TOLERANCE_NS:
        raise CannotRun("the zero-delay load window is %.3f ns, sign-off's %.3f ns" % (zero_ns, workload_ns))
    idle_cells, idle_macros = idle_power(zero_folder, ZERO_DELAY_ACTIVITY)
    idle_mw = idle_cells + idle_macros
    figure_mw = average(power_mw, idle_mw)
    lines = [
        "full load  %8.3f mW  sign-off power_mw, load window %.3f ns" % (power_mw, workload_ns),
        "idle       %8.3f mW  standard cells %.3f, macros %.3f" % (idle_mw, idle_cells, idle_macros),
        "average    %8.3f mW  (%d x full load + %d x idle) / %d, aim %.1f mW (%+.3f mW)"
        % (figure_mw, FRAME_CYCLES, PERIOD_CYCLES - FRAME_CYCLES, PERIOD_CYCLES, AIM_MW, figure_mw - AIM_MW),
    ]
    passed = figure_mw <= AIM_MW
    if with_delays:
        timed_ns, timed = breakdown(timed_folder, TIMED_ACTIVITY)
        if abs(timed_ns - workload_ns) > WINDOW_TOLERANCE_NS:
            raise CannotRun("the timed load window is %.3f ns, sign-off's %.3f ns" % (timed_ns, workload_ns))
        timed_idle_cells, _ = idle_power(timed_folder, TIMED_ACTIVITY)
        load_glitch = timed["total"] - zero["total"]
        idle_glitch = timed_idle_cells - idle_cells
        figure_mw = average(power_mw + load_glitch, idle_mw + idle_glitch)
        lines += [
            "glitch     %8.3f mW  at full load, %.3f mW idle" % (load_glitch, idle_glitch),
            "with delays %7.3f mW  aim %.1f mW (%+.3f mW)" % (figure_mw, DELAY_AIM_MW, figure_mw - DELAY_AIM_MW),
        ]
        passed = figure_mw <= DELAY_AIM_MW
    if not quiet:
        print("\n".join(lines))
    return passed, power_mw, idle_mw


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def damaged_report(arguments, work, name, change):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(arguments.report) as source:
        content = json.load(source)
    change(content["figures"])
    path = os.path.join(folder, "report.json")
    with open(path, "w") as target:
        json.dump(content, target)
    return path


def self_test(arguments):
    """A full load just over and just under the aim, and inputs that must stop the check."""
    _, power_mw, idle_mw = judge(arguments.report, arguments.zero, arguments.timed, False, quiet=True)
    outcomes = []
    for name, offset, expected in (("above_aim", 0.01, False), ("below_aim", -0.01, True)):
        busy_mw = (AIM_MW * PERIOD_CYCLES - (PERIOD_CYCLES - FRAME_CYCLES) * idle_mw) / FRAME_CYCLES + offset
        report = damaged_report(arguments, arguments.work, name,
                                lambda figures, value=busy_mw: figures.update(power_mw=value))
        passed, _, _ = judge(report, arguments.zero, arguments.timed, False, quiet=True)
        print("self-test: full load %.3f mW (sign-off's %.3f) %s" % (busy_mw, power_mw, "passes" if passed else "fails"))
        outcomes.append(passed == expected)
    stoppers = (
        ("sign-off report without power_mw", lambda figures: figures.pop("power_mw"), arguments.timed),
        ("sign-off load window 1 ns longer", lambda figures: figures.update(workload_ns=figures["workload_ns"] + 1.0),
         arguments.timed),
        ("zero-delay breakdown given as the timed one", lambda figures: None, arguments.zero),
    )
    for name, change, timed in stoppers:
        report = damaged_report(arguments, arguments.work, name.replace(" ", "_"), change)
        try:
            judge(report, arguments.zero, timed, True, quiet=True)
            print("self-test: %s was judged" % name)
            outcomes.append(False)
        except CannotRun as error:
            print("self-test: %s cannot run: %s" % (name, error))
            outcomes.append(True)
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of sign-off's run at the grade's clock")
    parser.add_argument("--zero", required=True, help="zero-delay breakdown folder at the grade's clock")
    parser.add_argument("--timed", required=True, help="breakdown folder with delays at the grade's clock")
    parser.add_argument("--work", required=True, help="folder for the self-test's copies")
    parser.add_argument("--with-delays", action="store_true",
                        help="add the glitch power of both windows and judge against the aim with delays")
    parser.add_argument("--self-test", action="store_true",
                        help="judge damaged copies of the inputs, each of which must fail")
    arguments = parser.parse_args()

    title = "GRADE POWER WITH DELAYS" if arguments.with_delays else "GRADE POWER"
    try:
        if arguments.self_test:
            return verdict(title, self_test(arguments), True)
        passed, _, _ = judge(arguments.report, arguments.zero, arguments.timed, arguments.with_delays)
    except (CannotRun, OSError) as error:
        print("%s FAIL: cannot run: %s" % (title, error))
        return 1
    return verdict(title, passed)


if __name__ == "__main__":
    sys.exit(main())
