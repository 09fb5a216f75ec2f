#!/usr/bin/env python3
# ============================================================================
# idle_power.py  Idle against full-load standard-cell power
# ============================================================================
"""Simulate the workload on the netlist, record activity in the load and idle windows, and compare their power."""

import os
import re
import subprocess
import sys

from common import broken_copy, check_arguments, last_line, run_bench, verdict
from netlist import Netlist, tie_pin
from workload_power import BENCH, WINDOWS, instance_power, pin_rates, window_activity

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IDLE_LIMIT_PERCENT = 15.0
ANNOTATION_PERCENT = 1.0


def window_power(arguments, netlist, netlist_path, name, start_ns, end_ns):
    """Standard-cell and macro power in W of one window at the slow corner."""
    net_saif = window_activity(arguments.simulate, arguments.window, [netlist_path, BENCH], arguments.work, name,
                               start_ns, end_ns)
    rates = os.path.join(arguments.work, "%s_pins.tsv" % name)
    pin_count = pin_rates(net_saif, netlist, rates)
    rows, unannotated = instance_power(arguments.power, arguments.work, name, arguments.def_file, arguments.spef,
                                       rates, "slow_1p08V_125C", clock_split=False)
    # Pins left without activity would take a propagated guess
    if unannotated > ANNOTATION_PERCENT / 100.0 * (pin_count + unannotated):
        raise ValueError("%d pins have no activity in the %s window" % (unannotated, name))
    cells = macros = 0.0
    for row in rows:
        power = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
        if row["role"] == "macro":
            macros += power
        else:
            cells += power
    return cells, macros


def main():
    parser = check_arguments(__doc__, "hold every clock gate open in a copy of the netlist and expect the limit to fail")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--spef", help="parasitics at the slow corner; estimated from placement if left out")
    parser.add_argument("--window", required=True,
                        help="simulator options for an activity window, with {file} {scope} {start_ps} {end_ps}")
    parser.add_argument("--power", required=True,
                        help="command that runs the instance power script, with {script} and {log}")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        netlist = Netlist(arguments.netlist)
        netlist_path = arguments.netlist
        if arguments.self_test:
            text = netlist.text
            gates = sorted(netlist.masters(r"sg13g2_slgcp"))
            for gate in gates:
                text = tie_pin(text, gate, "GATE", 1)
            netlist_path = broken_copy(text, arguments.work, "gates_open.v")
            print("self-test: %d clock gates held open" % len(gates))

        status, text, log_path = run_bench(arguments.simulate, [netlist_path, BENCH], ["+test=workload"],
                                           arguments.work, "workload.log", folder=PROJECT_ROOT)
        # Gates held open also load registers that should hold, so the bench fails then
        if not arguments.self_test and (status != 0 or last_line(text) != "BENCH PASS"):
            raise ValueError("the workload run on the netlist did not pass (log %s)" % log_path)
        figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M)}

        power = {}
        for name, start, end in WINDOWS:
            print("%s window %.3f to %.3f ns" % (name, figures[start], figures[end]))
            power[name] = window_power(arguments, netlist, netlist_path, name, figures[start], figures[end])
    except (OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print("IDLE POWER FAIL: cannot run: %s" % error)
        return 1

    for name, _, _ in WINDOWS:
        print("%s standard cells %.3f mW, macros %.3f mW apart"
              % (name, power[name][0] * 1e3, power[name][1] * 1e3))
    share = 100.0 * power["idle"][0] / power["load"][0]
    passed = share <= IDLE_LIMIT_PERCENT
    print("idle is %.1f%% of full load, limit %.0f%%, slow corner, %s parasitics"
          % (share, IDLE_LIMIT_PERCENT, "extracted" if arguments.spef else "estimated"))
    return verdict("IDLE POWER", passed != arguments.self_test, arguments.self_test)


if __name__ == "__main__":
    sys.exit(main())
