#!/usr/bin/env python3
# ============================================================================
# equivalence_job.py  Inputs and job file of the equivalence check
# ============================================================================

import argparse
import re
import shutil
from pathlib import Path

REMOVED_PORTS = ["scan_out"]
CLOCKS = ["clk_core", "clk_cfg"]


def strip_ports(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's nets stay as wires, so the chain ends keep their drivers
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;",
                              rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"port {port} is declared {count} times in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--top", default="linlithgow_bf")
    parser.add_argument("--clock", action="append", help="clock ports, by default both of the block's")
    parser.add_argument("--removed-port", action="append", help="ports taken off, by default the scan outputs")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=LEVEL")
    parser.add_argument("--reset-cycles", type=int)
    parser.add_argument("--settle-on")
    parser.add_argument("--unset-registers")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # Inputs one folder below the working folder, none of them through a link
    work = Path(arguments.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = Path(arguments.netlist).read_text()
    removed = REMOVED_PORTS if arguments.removed_port is None else [port for port in arguments.removed_port if port]
    (inputs / "net.v").write_text(strip_ports(netlist, removed))

    # Synthesis stages guide a proof against the RTL, and a netlist against
    # a netlist needs none
    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    hints = []
    if arguments.stages:
        shutil.copytree(Path(arguments.stages).resolve(), stages)
        hints = ["hints: ['in/stages']"]

    # A proof between releases starts both designs from the reset, where a
    # proof against the design's own netlist lets the reference power up
    # in whatever state serves
    start = ["mode: replace"]
    if arguments.reset:
        levels = ", ".join(arguments.reset).replace("=", ": ")
        start = ["mode: reset", f"reset: {{{levels}}}"]
        if arguments.reset_cycles:
            start.append(f"reset_cycles: {arguments.reset_cycles}")
        if arguments.settle_on:
            start.append(f"settle_on: {arguments.settle_on}")
        if arguments.unset_registers:
            start.append(f"unset_registers: {arguments.unset_registers}")

    libraries = ", ".join(f"'{Path(lib).resolve()}'" for lib in arguments.lib)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        *start,
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(arguments.clock or CLOCKS)}]",
        # The control rule is off with two asynchronous clocks, so glitches
        # and crossings are left to the crossing check of sign-off
        "control_rule: off",
        "constants: {scan_en: 0}",
        *hints,
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'equivalence.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
