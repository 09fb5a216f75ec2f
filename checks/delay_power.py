#!/usr/bin/env python3
# ============================================================================
# delay_power.py  Workload power with delays against its aim
# ============================================================================
"""Add the glitch power of the timed breakdown to sign-off's workload power and hold the sum to the aim."""

import argparse
import csv
import json
import os
import re
import shutil
import sys

from common import verdict

AIM_MW = 130.0
RELEASE_20_BUDGET_MW = 123.0

# Windows agree when their lengths match to a picosecond
WINDOW_TOLERANCE_NS = 0.001
UNIT_ROW_MW = 0.05

ZERO_DELAY_ACTIVITY = "zero-delay netlist run"
TIMED_ACTIVITY = "netlist run with typical-corner delays"


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def signoff_power(path):
    """Workload power in mW and its window in ns from sign-off's report."""
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    try:
        with open(path) as source:
            figures = json.load(source)["figures"]
        return float(figures["power_mw"]), float(figures["workload_ns"])
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun("%s holds no workload power (%s)" % (path, error))


def breakdown(folder, activity):
    """Load-window length and standard-cell power by unit of one breakdown."""
    summary_path = os.path.join(folder, "summary.txt")
    table_path = os.path.join(folder, "breakdown_load.tsv")
    for path in (summary_path, table_path):
        if not os.path.isfile(path):
            raise CannotRun("%s is missing" % path)

    with open(summary_path) as source:
        summary = source.read()
    found = re.search(r"^activity\s+(.*)$", summary, re.M)
    if not found or not found.group(1).startswith(activity):
        raise CannotRun("%s is not from a %s" % (summary_path, activity))
    found = re.search(r"^load window\s+([\d.]+) ns", summary, re.M)
    if not found:
        raise CannotRun("%s gives no load window" % summary_path)
    window_ns = float(found.group(1))

    units = {}
    with open(table_path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            try:
                units[row["unit"]] = float(row["total_mw"])
            except (KeyError, TypeError, ValueError):
                raise CannotRun("%s has an unreadable row" % table_path)
    if "total" not in units:
        raise CannotRun("%s has no total row" % table_path)
    return window_ns, units


# ----------------------------------------------------------------------------
# Figure
# ----------------------------------------------------------------------------

def judge(report, zero_folder, timed_folder, quiet=False):
    """Print the figure and return whether it meets the aim."""
    power_mw, workload_ns = signoff_power(report)
    zero_ns, zero = breakdown(zero_folder, ZERO_DELAY_ACTIVITY)
    timed_ns, timed = breakdown(timed_folder, TIMED_ACTIVITY)
    for name, window_ns in (("zero-delay", zero_ns), ("timed", timed_ns)):
        if abs(window_ns - workload_ns) > WINDOW_TOLERANCE_NS:
            raise CannotRun("the %s load window is %.3f ns, sign-off's %.3f ns" % (name, window_ns, workload_ns))
    missing = sorted(set(zero) ^ set(timed))
    if missing:
        raise CannotRun("units in one breakdown only: %s" % ", ".join(missing))

    glitch_mw = timed["total"] - zero["total"]
    figure_mw = power_mw + glitch_mw
    if not quiet:
        print("%-18s %10s %10s %10s" % ("unit (mW)", "zero-delay", "delays", "glitch"))
        for unit in sorted(zero, key=lambda name: zero[name] - timed[name]):
            if unit != "total" and abs(timed[unit] - zero[unit]) >= UNIT_ROW_MW:
                print("%-18s %10.3f %10.3f %+10.3f" % (unit, zero[unit], timed[unit], timed[unit] - zero[unit]))
        print("%-18s %10.3f %10.3f %+10.3f" % ("standard cells", zero["total"], timed["total"], glitch_mw))
        print("sign-off power_mw %.3f mW, load window %.3f ns" % (power_mw, workload_ns))
        print("workload power with delays %.3f mW, aim %.1f mW (%+.3f mW)" % (figure_mw, AIM_MW, figure_mw - AIM_MW))
        print("release 2.0 budget %.1f mW with delays %s (%+.3f mW)"
              % (RELEASE_20_BUDGET_MW, "met" if figure_mw <= RELEASE_20_BUDGET_MW else "missed",
                 figure_mw - RELEASE_20_BUDGET_MW))
    return figure_mw <= AIM_MW, glitch_mw, power_mw


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def copy_inputs(arguments, work, name):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    report = os.path.join(folder, "report.json")
    shutil.copy(arguments.report, report)
    zero = shutil.copytree(arguments.zero, os.path.join(folder, "zero"),
                           ignore=shutil.ignore_patterns("work", "*.sdf"))
    timed = shutil.copytree(arguments.timed, os.path.join(folder, "timed"),
                            ignore=shutil.ignore_patterns("work", "*.sdf"))
    return report, zero, timed


def set_timed_total(folder, total_mw):
    path = os.path.join(folder, "breakdown_load.tsv")
    with open(path) as source:
        rows = list(csv.reader(source, delimiter="\t"))
    heading = rows[0]
    for row in rows[1:]:
        if row[0] == "total":
            row[heading.index("total_mw")] = "%.4f" % total_mw
    with open(path, "w") as target:
        csv.writer(target, delimiter="\t", lineterminator="\n").writerows(rows)


def self_test(arguments):
    """Judge damaged copies of the inputs. Each must fail, and a figure just inside the aim must pass."""
    _, glitch_mw, power_mw = judge(arguments.report, arguments.zero, arguments.timed, quiet=True)
    _, zero = breakdown(arguments.zero, ZERO_DELAY_ACTIVITY)
    outcomes = []

    # Figures just above and just below the aim
    for name, offset, expected in (("above_aim", 0.01, False), ("below_aim", -0.01, True)):
        report, zero_folder, timed_folder = copy_inputs(arguments, arguments.work, name)
        set_timed_total(timed_folder, zero["total"] + AIM_MW - power_mw + offset)
        passed, _, _ = judge(report, zero_folder, timed_folder, quiet=True)
        print("self-test: figure %+.2f mW from the aim %s" % (offset, "passes" if passed else "fails"))
        outcomes.append(passed == expected)

    # Inputs that must stop the check
    report, zero_folder, timed_folder = copy_inputs(arguments, arguments.work, "no_power")
    with open(report) as source:
        content = json.load(source)
    del content["figures"]["power_mw"]
    with open(report, "w") as target:
        json.dump(content, target)
    report_damage = (report, zero_folder, timed_folder)

    report, zero_folder, timed_folder = copy_inputs(arguments, arguments.work, "no_total")
    path = os.path.join(timed_folder, "breakdown_load.tsv")
    with open(path) as source:
        kept = [line for line in source if not line.startswith("total\t")]
    with open(path, "w") as target:
        target.writelines(kept)
    total_damage = (report, zero_folder, timed_folder)

    report, zero_folder, timed_folder = copy_inputs(arguments, arguments.work, "zero_as_timed")
    timed_as_zero = (report, zero_folder, zero_folder)

    for name, inputs in (("sign-off report without power_mw", report_damage),
                         ("timed table without its total", total_damage),
                         ("zero-delay breakdown given as the timed one", timed_as_zero)):
        try:
            judge(*inputs, quiet=True)
            print("self-test: %s was judged" % name)
            outcomes.append(False)
        except CannotRun as error:
            print("self-test: %s cannot run: %s" % (name, error))
            outcomes.append(True)
    print("self-test: glitch power of the real inputs %.3f mW" % glitch_mw)
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of sign-off's run on the layout")
    parser.add_argument("--zero", required=True, help="zero-delay breakdown folder of the same layout")
    parser.add_argument("--timed", required=True, help="breakdown folder with delays of the same layout")
    parser.add_argument("--work", required=True, help="folder for the self-test's copies")
    parser.add_argument("--self-test", action="store_true",
                        help="judge damaged copies of the inputs, each of which must fail")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            return verdict("DELAY POWER", self_test(arguments), True)
        passed, _, _ = judge(arguments.report, arguments.zero, arguments.timed)
    except (CannotRun, OSError) as error:
        print("DELAY POWER FAIL: cannot run: %s" % error)
        return 1
    return verdict("DELAY POWER", passed)


if __name__ == "__main__":
    sys.exit(main())
