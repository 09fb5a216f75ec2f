#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of the routed netlist
# ============================================================================
"""Trace the nine chains in the netlist and shift a pattern through each in the simulator. Then assert the resets,
shift out the reset values, and run one frame after a core reset against the model's records."""

import copy
import os
import re
import subprocess
import sys

from common import CHECKS, broken_copy, check_arguments, last_line, run_bench, verdict
from floorplan_check import SETTINGS, read_settings
from netlist import Netlist, tie_pin

CHAINS = 9
BENCH = os.path.join(CHECKS, "scan_shift_tb.sv")
CASE = os.path.join(os.path.dirname(CHECKS), "tests", "cases", "workload")

# Flops whose register has an asynchronous reset in the source keep its
# type in their name, such as $_DFF_PN0_ or $_DFFE_PP1P_. Every one holds 0
# after the reset, those kept inverted included, since the kit's scan flop
# has a reset and no set.
RESET_FLOP = re.compile(r"\$_DFFE?_P[NP][01]P?_$")

# Registers that the core reset must restore after shift. The self-test
# ties the reset pin of each one's flops inactive in a copy of its own, and
# the check must fail on the copy.
RESTORED_REGISTERS = [
    ("read rotation", r"u_frame_reader\.capture_rotation\["),
    ("chirp count", r"u_spectra_writer\.chirp_count\["),
]


def next_link(netlist, net, flops, chain_nets):
    """Next scan flop on the chain, or the port name, through buffers and inverters."""
    queue = [(net, 0)]
    visited = set()
    while queue:
        net, inversions = queue.pop(0)
        if net in visited:
            continue
        visited.add(net)
        chain_nets.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SCD" and instance in flops:
                return instance, inversions
        for instance, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[instance]
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                output = pins.get("X") or pins.get("Y")
                queue.append((output, inversions + master.startswith("sg13g2_inv")))
        for port, target in netlist.aliases.items():
            if netlist.net_of(target) == net and port.startswith("scan_out"):
                return port, inversions
        if net.startswith("scan_out"):
            return net, inversions
    return None, 0


def tied(netlist, net):
    return net is None or net.startswith("1'b") or netlist.driver.get(net, ("", ""))[1] in ("L_LO", "L_HI")


def scan_flops(netlist, prefix):
    """Scan flops that belong on a chain, spare flops aside."""
    return {name for name in netlist.masters(r"sg13g2_sdf") if not name.startswith(prefix)}


def trace_chains(netlist, prefix):
    """Chain lengths, problems, spare count, and each chain's flops from scan_in with the inversions before each."""
    flops = scan_flops(netlist, prefix)
    spare_flops = {name for name in netlist.masters(r"sg13g2_sdf") if name.startswith(prefix)}
    lengths = []
    orders = []
    on_chain = set()
    problems = []
    for chain in range(CHAINS):
        chain_nets = set()
        net = netlist.net_of("scan_in[%d]" % chain)
        link, inversions = next_link(netlist, net, flops, chain_nets)
        order = []
        while link in flops and link not in on_chain:
            on_chain.add(link)
            order.append((link, inversions))
            link, more = next_link(netlist, netlist.instances[link][1].get("Q"), flops, chain_nets)
            inversions += more
        length = len(order)
        orders.append((order, inversions))
        if link != "scan_out[%d]" % chain:
            problems.append("chain %d ends after %d flops at %s" % (chain, length, link))
        if inversions % 2:
            problems.append("chain %d inverts" % chain)
        lengths.append(length)

        cells = {instance for net in chain_nets for instance, _ in netlist.loads.get(net, [])}
        cells |= {netlist.driver[net][0] for net in chain_nets if net in netlist.driver}
        spares = sorted(cells & spare_flops)
        if spares:
            problems.append("chain %d reaches %d spare flops, such as %s" % (chain, len(spares), spares[0]))
    if len(on_chain) != len(flops):
        problems.append("%d of %d scan flops are on no chain" % (len(flops) - len(on_chain), len(flops)))

    # A clocked spare flop is a register off the chains
    clocked = sorted(name for name in spare_flops if not tied(netlist, netlist.instances[name][1].get("CLK")))
    if clocked:
        problems.append("%d spare flops have a clock, such as %s" % (len(clocked), clocked[0]))
    return lengths, problems, len(spare_flops), orders


def reset_values(orders, path):
    """Write the value that each flop with a reset in the source shows at scan_out after the reset."""
    count = 0
    with open(path, "w") as table:
        for chain, (order, total) in enumerate(orders):
            for position, (name, inversions) in enumerate(order):
                if RESET_FLOP.search(name):
                    table.write("%d %d %d\n" % (chain, position, (total - inversions) % 2))
                    count += 1
    return count


def simulate(netlist_path, lengths, arguments, log_name):
    plusargs = ["+chain%d=%d" % (chain, length) for chain, length in enumerate(lengths)]
    plusargs.append("+case=%s" % os.path.abspath(arguments.case))
    plusargs.append("+resets=%s" % os.path.abspath(os.path.join(arguments.work, "reset_values.txt")))
    status, text, log_path = run_bench(arguments.simulate, [netlist_path, BENCH], plusargs, arguments.work, log_name)
    for line in text.splitlines():
        if line.startswith(("chain ", "reset:", "frame:")):
            print(line)
    return status == 0 and last_line(text) == "SCAN SHIFT PASS", text, log_path


def without_reset(netlist, pattern):
    """Netlist text with the reset pin of every scan flop whose name matches tied inactive."""
    expression = re.compile(pattern)
    flops = sorted(name for name in netlist.masters(r"sg13g2_sdf") if expression.match(name))
    if not flops:
        raise ValueError("no flops match %s" % pattern)
    text = netlist.text
    for name in flops:
        text = tie_pin(text, name, "RESET_B", 1)
    return text, len(flops)


def reset_cases(netlist, lengths, arguments):
    """Each register without its reset must pass the shift and fail the check, and the frame must fail on one."""
    results = []
    frame_failed = False
    for label, pattern in RESTORED_REGISTERS:
        text, count = without_reset(netlist, pattern)
        name = re.sub(r"\W+", "_", label)
        path = broken_copy(text, arguments.work, "%s_without_reset.v" % name)
        passed, text, _ = simulate(path, lengths, arguments, "%s_without_reset.log" % name)
        lines = text.splitlines()
        parts = [part for part in ("RESET", "FRAME") if "%s FAIL" % part in lines]
        caught = not passed and "SHIFT PASS" in lines and bool(parts)
        frame_failed |= caught and "FRAME" in parts
        outcome = "caught by %s" % " and ".join(part.lower() for part in parts) if caught else "MISSED"
        results.append(("%s without core reset (%d flops)" % (label, count), outcome))
    for label, outcome in results:
        print("self-test: %s %s" % (label, outcome))
    if not frame_failed:
        print("self-test: the frame after the reset failed on no copy")
    return frame_failed and all(outcome != "MISSED" for _, outcome in results)


def spare_cases(netlist, prefix):
    """Trace copies with a spare flop put on chain 0 and one clocked beside it."""
    spares = sorted(netlist.masters(r"sg13g2_sdf") & {name for name in netlist.instances if name.startswith(prefix)})
    if len(spares) < 2:
        raise ValueError("the netlist holds %d spare flops, the self-test needs two" % len(spares))
    first, _ = next_link(netlist, netlist.net_of("scan_in[0]"), scan_flops(netlist, prefix), set())
    results = []

    damaged = copy.deepcopy(netlist)
    damaged.connect(spares[0], "SCD", netlist.net_of("scan_in[0]"))
    caught = any(spares[0] in problem for problem in trace_chains(damaged, prefix)[1])
    results.append(("spare flop on chain 0", "caught" if caught else "MISSED"))

    damaged = copy.deepcopy(netlist)
    damaged.connect(spares[1], "CLK", netlist.instances[first][1]["CLK"])
    caught = any(spares[1] in problem for problem in trace_chains(damaged, prefix)[1])
    results.append(("clocked spare flop off the chains", "caught" if caught else "MISSED"))

    for label, outcome in results:
        print("self-test: %s %s" % (label, outcome))
    return all(outcome != "MISSED" for _, outcome in results)


def main():
    parser = check_arguments(__doc__, "cut the scan enable of one flop in a copy and expect the shift to fail,"
                                      " expect the trace to catch spare flops put on or clocked beside a chain,"
                                      " and expect the check to fail where a register lacks its reset")
    parser.add_argument("--case", default=CASE, help="case folder whose first frame runs after the core reset")
    arguments = parser.parse_args()

    try:
        prefix = read_settings(SETTINGS)["spare_prefix"]
        netlist = Netlist(arguments.netlist)
        lengths, problems, spares, orders = trace_chains(netlist, prefix)
        print("chain lengths %s" % " ".join(str(length) for length in lengths))
        print("spare flops %d" % spares)
        os.makedirs(arguments.work, exist_ok=True)
        print("flops with a reset %d" % reset_values(orders, os.path.join(arguments.work, "reset_values.txt")))
        for problem in problems:
            print("FAIL %s" % problem)
        netlist_path = os.path.abspath(arguments.netlist)

        if arguments.self_test:
            # The middle flop of chain 3 loses its scan enable, so it captures D
            flops = scan_flops(netlist, prefix)
            link, _ = next_link(netlist, netlist.net_of("scan_in[3]"), flops, set())
            for _ in range(lengths[3] // 2):
                link, _ = next_link(netlist, netlist.instances[link][1].get("Q"), flops, set())
            netlist_path = broken_copy(tie_pin(netlist.text, link, "SCE", 0), arguments.work, "broken_chain.v")
            print("self-test: SCE of %s tied low" % link)

            spares_judged = spare_cases(netlist, prefix)
            resets_judged = reset_cases(netlist, lengths, arguments)

        log_name = "self_test.log" if arguments.self_test else "scan_shift.log"
        passed, text, log_path = simulate(netlist_path, lengths, arguments, log_name)
    except (OSError, ValueError, KeyError, TypeError, subprocess.SubprocessError) as error:
        print("SCAN SHIFT FAIL: cannot run: %s" % error)
        return 1

    # Only chain 3 may fail, and it must fail in the shift itself
    if arguments.self_test:
        errors = {int(chain): int(count) for chain, count in
                  re.findall(r"^chain (\d+) .* errors\s+(\d+)$", text, re.M)}
        caught = spares_judged and resets_judged and not passed and len(errors) == CHAINS and errors[3] > 0 and \
            all(count == 0 for chain, count in errors.items() if chain != 3)
        return verdict("SCAN SHIFT", caught, self_test=True)
    return verdict("SCAN SHIFT", passed and not problems, note=" (log %s)" % log_path)


if __name__ == "__main__":
    sys.exit(main())
