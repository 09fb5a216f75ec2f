#!/usr/bin/env python3
# ============================================================================
# idle_power.py  Idle against full-load standard-cell power
# ============================================================================
"""Simulate the workload on the netlist, record activity in the load and idle windows, and compare their power."""

import os
import re
import shlex
import subprocess
import sys

from common import broken_copy, check_arguments, last_line, run_bench, verdict
from netlist import Netlist, tie_pin

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(PROJECT_ROOT, "tb", "linlithgow_bf_tb.sv")
SCOPE = ("linlithgow_bf_tb", "dut")
IDLE_LIMIT_PERCENT = 15.0
WINDOWS = (("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def window_activity(arguments, netlist_path, name, start_ns, end_ns):
    """Simulate up to the window's end and return the SAIF file of the window."""
    saif = os.path.abspath(os.path.join(arguments.work, "%s_nets.saif" % name))
    start_ps = int(round(start_ns * 1000))
    end_ps = int(round(end_ns * 1000))
    options = arguments.window.format(file=saif, scope=".".join(SCOPE), start_ps=start_ps, end_ps=end_ps)
    if os.path.exists(saif):
        os.remove(saif)
    run_bench(arguments.simulate + " " + options, [netlist_path, BENCH], ["+test=workload"],
              arguments.work, "%s_window.log" % name, folder=PROJECT_ROOT)
    with open(saif) as source:
        duration = re.search(r"\(DURATION\s+(\d+)\)", source.read())
    if not duration or int(duration.group(1)) != end_ps - start_ps:
        raise ValueError("%s activity covers %s ps, the window %d ps"
                         % (name, duration.group(1) if duration else "no", end_ps - start_ps))
    return saif


def escape(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def pin_activity(net_saif, netlist, pin_saif):
    """Give every cell pin the activity of its net, since the simulator records nets only."""
    with open(net_saif) as source:
        text = source.read()
    header = text[:text.index("(INSTANCE")]
    entries = {}
    for match in re.finditer(r"^\((\S+)\s+((?:\(\w+\s+\d+\)\s*)+)\)\s*$", text, re.M):
        entries[re.sub(r"\\(.)", r"\1", match.group(1))] = (match.group(1), match.group(2).strip())
    if not entries:
        raise ValueError("no net activity in %s" % net_saif)

    with open(pin_saif, "w") as target:
        target.write(header)
        for scope in SCOPE:
            target.write("(INSTANCE %s\n" % scope)
        target.write("(NET\n")
        for written, activity in entries.values():
            target.write("(%s %s)\n" % (written, activity))
        target.write(")\n")
        for instance, (_, pins) in netlist.instances.items():
            lines = ["(%s %s)" % (escape(pin), entries[net][1]) for pin, net in pins.items() if net in entries]
            if lines:
                target.write("(INSTANCE %s\n(NET\n%s\n)\n)\n" % (escape(instance), "\n".join(lines)))
        target.write(")\n" * (len(SCOPE) + 1))


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def window_power(arguments, saif, name):
    """Standard-cell and macro power in W from the layout tool's report."""
    log = os.path.abspath(os.path.join(arguments.work, "%s_power.log" % name))
    environment = dict(os.environ, CHECK_DEF=os.path.abspath(arguments.def_file), CHECK_SAIF=saif,
                       CHECK_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "")
    result = subprocess.run(shlex.split(arguments.layout.format(log=log)), cwd=PROJECT_ROOT, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    rows = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Macro", "Total"):
            rows[words[0]] = float(words[4])
        if line.startswith("Annotated"):
            print("%s window: %s" % (name, line.strip()))
    if result.returncode != 0 or len(rows) != 2:
        raise ValueError("no power report for the %s window (log %s)" % (name, log))
    return rows["Total"] - rows["Macro"], rows["Macro"]


def main():
    parser = check_arguments(__doc__, "hold every clock gate open in a copy of the netlist and expect the limit to fail")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--spef", help="parasitics at the slow corner; estimated from placement if left out")
    parser.add_argument("--window", required=True,
                        help="simulator options for an activity window, with {file} {scope} {start_ps} {end_ps}")
    parser.add_argument("--layout", required=True, help="command that runs idle_power.tcl, with {log}")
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
            net_saif = window_activity(arguments, netlist_path, name, figures[start], figures[end])
            pin_saif = os.path.join(os.path.dirname(net_saif), "%s_pins.saif" % name)
            pin_activity(net_saif, netlist, pin_saif)
            power[name] = window_power(arguments, pin_saif, name)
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
