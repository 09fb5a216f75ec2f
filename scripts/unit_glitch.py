#!/usr/bin/env python3
# ============================================================================
# unit_glitch.py  Glitch power of one unit placed alone
# ============================================================================
"""Replay a unit's recorded boundary into its placed netlist without and with delays, and compare the standard-cell
power of the block's load window."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(PROJECT_ROOT, "checks"))

from common import run_bench  # noqa: E402
from netlist import Netlist  # noqa: E402
from power_breakdown import CLASSES, split_classes, unit_of  # noqa: E402
from workload_power import instance_power, pin_rates, window_activity  # noqa: E402

REPLAY = "unit_replay"
SCOPE = REPLAY + ".dut"
ANNOTATION_PERCENT = 1.0


def recorded_window(log_path):
    """Load window of the block's run in which the boundary was recorded."""
    with open(log_path) as source:
        text = source.read()
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS":
        raise ValueError("the recording run did not pass (log %s)" % log_path)
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M)}
    return figures["load_start_ns"], figures["load_end_ns"]


def replay_power(arguments, netlist, name, simulate, sources, start_ns, end_ns):
    """Standard-cell power in W by unit and class of one replay."""
    status, text, log_path = run_bench(simulate, sources, [], arguments.work, "%s_replay.log" % name,
                                       folder=PROJECT_ROOT)
    found = re.search(r"^REPLAY CYCLES (\d+) MISMATCHES (\d+)$", text, re.M)
    if status != 0 or not found:
        raise ValueError("the %s replay did not finish (log %s)" % (name, log_path))
    if int(found.group(2)):
        raise ValueError("the %s replay differs from the block's outputs in %s of %s cycles (log %s)"
                         % (name, found.group(2), found.group(1), log_path))
    if name == "timed" and "[sdf]" not in text:
        raise ValueError("the timed replay reports no annotation (log %s)" % log_path)
    print("%s replay: %s cycles as recorded" % (name, found.group(1)))

    saif = window_activity(simulate, arguments.window, sources, arguments.work, name, start_ns, end_ns,
                           scope=SCOPE)
    rates = os.path.abspath(os.path.join(arguments.work, "%s_pins.tsv" % name))
    pin_count = pin_rates(saif, netlist, rates)
    rows, unannotated = instance_power(arguments.power, arguments.work, name, arguments.def_file, "", rates,
                                       "typ_1p20V_25C")
    if unannotated > ANNOTATION_PERCENT / 100.0 * (pin_count + unannotated):
        raise ValueError("%d pins have no activity in the %s replay" % (unannotated, name))

    units = defaultdict(lambda: dict.fromkeys((key for key, _ in CLASSES), 0.0))
    for row in rows:
        for key, value in split_classes(row).items():
            units[unit_of(row["instance"])][key] += value
    return units


def print_table(title, rows, zero, timed):
    print("\n%-18s %10s %10s %10s" % (title, "zero-delay", "delays", "glitch"))
    for row, label in rows:
        print("%-18s %10.3f %10.3f %+10.3f" % (label, zero(row) * 1e3, timed(row) * 1e3,
                                               (timed(row) - zero(row)) * 1e3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist of the unit")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the unit")
    parser.add_argument("--sdf", required=True, help="delays of the placement at the typical corner")
    parser.add_argument("--replay", required=True, help="replay bench of the recorded boundary")
    parser.add_argument("--recording-log", required=True, help="log of the block's run that recorded the boundary")
    parser.add_argument("--input-delay", type=float, required=True,
                        help="time in ns after each rising edge at which the inputs change")
    parser.add_argument("--work", required=True, help="folder for logs and activity")
    parser.add_argument("--simulate", required=True, help="zero-delay simulator command")
    parser.add_argument("--simulate-timed", required=True, help="simulator command with {sdf} and {scope}")
    parser.add_argument("--window", required=True,
                        help="simulator options for an activity window, with {file} {scope} {start_ps} {end_ps}")
    parser.add_argument("--power", required=True,
                        help="command that runs the instance power script, with {script} and {log}")
    arguments = parser.parse_args()
    started = time.time()

    try:
        for path in (arguments.netlist, arguments.def_file, arguments.sdf, arguments.replay, arguments.recording_log):
            if not os.path.isfile(path):
                raise ValueError("%s is missing" % path)
        os.makedirs(arguments.work, exist_ok=True)
        start_ns, end_ns = recorded_window(arguments.recording_log)
        print("load window %.3f to %.3f ns" % (start_ns, end_ns))
        netlist = Netlist(arguments.netlist)
        sources = [arguments.netlist, arguments.replay]
        delay = " +input_delay_ns=%g +window_end_ns=%.3f" % (arguments.input_delay, end_ns)
        timed_command = arguments.simulate_timed.format(sdf=os.path.abspath(arguments.sdf), scope=SCOPE) + delay
        zero = replay_power(arguments, netlist, "zero", arguments.simulate + delay, sources, start_ns, end_ns)
        timed = replay_power(arguments, netlist, "timed", timed_command, sources, start_ns, end_ns)
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print("UNIT GLITCH FAIL: %s" % error)
        return 1

    order = sorted(zero, key=lambda unit: sum(zero[unit].values()) - sum(timed[unit].values()))
    print_table("unit (mW)", [(unit, unit) for unit in order],
                lambda unit: sum(zero[unit].values()), lambda unit: sum(timed[unit].values()))
    print_table("class (mW)", CLASSES,
                lambda key: sum(values[key] for values in zero.values()),
                lambda key: sum(values[key] for values in timed.values()))
    zero_total = sum(sum(values.values()) for values in zero.values())
    timed_total = sum(sum(values.values()) for values in timed.values())
    print("%-18s %10.3f %10.3f %+10.3f" % ("total", zero_total * 1e3, timed_total * 1e3,
                                           (timed_total - zero_total) * 1e3))
    print("\ndelays from the unit's own placement with estimated parasitics, typical corner, inputs %.3f ns "
          "after each rising edge" % arguments.input_delay)
    print("run time %.0f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
