#!/usr/bin/env python3
# ============================================================================
# reset_state.py  Four-state run of the netlist through reset
# ============================================================================
"""Simulate the netlist from unknown state through both resets and a few register accesses."""

import os
import re
import subprocess
import sys

from common import CHECKS, broken_copy, check_arguments, last_line, run_bench, verdict
from netlist import Netlist, tie_pin

BENCH = os.path.join(CHECKS, "reset_state_tb.sv")


def output_register(netlist, port):
    """Flop behind an output port, through buffers."""
    net = netlist.net_of(port)
    for _ in range(16):
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            break
        master, pins = netlist.instances[instance]
        if pin == "Q":
            return instance
        if not re.match(r"sg13g2_(buf|dlygate)", master):
            break
        net = pins["A"]
    raise ValueError("no flop drives %s through buffers" % port)


def main():
    parser = check_arguments(__doc__, "cut the reset of the det_valid register in a copy and expect unknown outputs")
    arguments = parser.parse_args()

    try:
        netlist_path = arguments.netlist
        log_name = "reset_state.log"
        if arguments.self_test:
            netlist = Netlist(arguments.netlist)
            register = output_register(netlist, "det_valid")
            netlist_path = broken_copy(tie_pin(netlist.text, register, "RESET_B", 1), arguments.work, "no_reset.v")
            log_name = "self_test.log"
            print("self-test: RESET_B of %s tied high" % register)
        status, text, log_path = run_bench(arguments.simulate, [netlist_path, BENCH], [], arguments.work, log_name)
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print("RESET STATE FAIL: cannot run: %s" % error)
        return 1

    for line in text.splitlines():
        if re.match(r"(det_valid|cfg_ack|cfg_rdata|samples|acknowledges) ", line):
            print(line)
    passed = status == 0 and last_line(text) == "RESET STATE PASS"
    if arguments.self_test:
        return verdict("RESET STATE", not passed and "det_valid unknown" in text, self_test=True)
    return verdict("RESET STATE", passed, note=" (log %s)" % log_path)


if __name__ == "__main__":
    sys.exit(main())
