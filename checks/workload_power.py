# ============================================================================
# workload_power.py  Activity windows and instance power of the workload
# ============================================================================

import csv
import os
import re
import shlex
import subprocess

from common import run_bench

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(PROJECT_ROOT, "tb", "linlithgow_bf_tb.sv")
SCOPE = "linlithgow_bf_tb.dut"
WINDOWS = (("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))
POWER_SCRIPT = os.path.join(PROJECT_ROOT, "checks", "instance_power.tcl")


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def window_activity(simulate, window, sources, work, name, start_ns, end_ns, scope=SCOPE, seconds=900):
    """Simulate up to the window's end and return the SAIF file of the window."""
    saif = os.path.abspath(os.path.join(work, "%s_nets.saif" % name))
    start_ps = int(round(start_ns * 1000))
    end_ps = int(round(end_ns * 1000))
    options = window.format(file=saif, scope=scope, start_ps=start_ps, end_ps=end_ps)
    if os.path.exists(saif):
        os.remove(saif)
    run_bench(simulate + " " + options, sources, ["+test=workload"], work, "%s_window.log" % name,
              seconds=seconds, folder=PROJECT_ROOT)
    if not os.path.exists(saif):
        raise ValueError("the %s window left no activity file (log %s)"
                         % (name, os.path.join(work, "%s_window.log" % name)))
    with open(saif) as source:
        duration = re.search(r"\(DURATION\s+(\d+)\)", source.read())
    if not duration or int(duration.group(1)) != end_ps - start_ps:
        raise ValueError("%s activity covers %s ps, the window %d ps"
                         % (name, duration.group(1) if duration else "no", end_ps - start_ps))
    return saif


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


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def instance_power(command, work, name, def_file, spef, rates, corner, clock_split=True):
    """Run the power script on one window's pin rates and return its rows and the pins left without activity."""
    table = os.path.abspath(os.path.join(work, "%s_instances.tsv" % name))
    log = os.path.abspath(os.path.join(work, "%s_power.log" % name))
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, POWER_DEF=os.path.abspath(def_file),
                       POWER_SPEF=os.path.abspath(spef) if spef else "", POWER_ACTIVITY=os.path.abspath(rates),
                       POWER_TABLE=table, POWER_CORNER=corner, POWER_CLOCK_SPLIT="1" if clock_split else "0")
    result = subprocess.run(shlex.split(command.format(log=log, script=POWER_SCRIPT)), cwd=PROJECT_ROOT,
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=1800)
    summary = re.search(r"^power: (\d+) instances, (\d+) flop clock pins, (\d+) pins without activity$",
                        result.stdout, re.M)
    if result.returncode != 0 or not summary or "power: table written" not in result.stdout:
        raise ValueError("the power script failed on the %s window (log %s)" % (name, log))
    print("%s window: %s" % (name, summary.group(0)[len("power: "):]))

    with open(table) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if len(rows) != int(summary.group(1)):
        raise ValueError("%s holds %d of %s instances" % (table, len(rows), summary.group(1)))
    return rows, int(summary.group(3))
