#!/usr/bin/env python3
# ============================================================================
# bridge_reset.py  Register port bridge with the core reset's fall split per register
# ============================================================================
#
# Builds the netlist that the bridge reset check simulates. The bridge RTL is
# read, flattened and kept at word level, and every register or latch whose
# data or enable input sees the core reset through logic alone (a primary
# sampler) gets a view of the reset of its own: its input logic is copied
# with the reset replaced by the view, an input of the new netlist. The bench
# then lets each primary sampler see the reset's fall at the edge it falls
# before, or only after that edge, as registers inside one setup window can.
#
# A primary sampler may also resolve late. Every register or latch that reads
# a primary sampler's output (a secondary sampler) gets a view of that output
# in the same way, which the bench holds at its value from before the edge for
# one more edge.
#
# Written here, for the bench:
#   bridge_views.v      the netlist, module config_bridge_views, with the ports
#                       of config_bridge and reset_view, late_view, primary_q
#   bridge_views_pkg.sv a package with the counts, the late views' primaries
#                       and the samplers' names
#   bridge_views.txt    the samplers found, one a line
#
# The synthesis tool is not used: the netlist is the RTL's own logic, so that
# the check judges the RTL.
# ============================================================================

import argparse
import json
import os
import subprocess
import sys

SEQUENTIAL = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
# Inputs that are sampled at a clock edge or while a latch is open. Clocks,
# asynchronous resets and asynchronous loads act without a clock and are not
# split.
DATA_PINS = {"D", "EN", "SRST", "CE"}
COMBINATIONAL_PREFIXES = ("$and", "$or", "$xor", "$xnor", "$not", "$logic_", "$reduce_", "$mux", "$pmux",
                          "$bmux", "$eq", "$ne", "$pos", "$neg", "$add", "$sub", "$shl", "$shr", "$sshl",
                          "$sshr", "$shift", "$shiftx", "$lt", "$le", "$gt", "$ge", "$bwmux", "$demux")


def fail(message):
    print(f"bridge_reset: {message}", file=sys.stderr)
    sys.exit(1)


def read_design(sources, top, work):
    netlist = os.path.join(work, "bridge.json")
    script = (f"read_slang {' '.join(sources)} --top {top}; hierarchy -top {top}; proc; flatten; "
              f"opt_clean; splitcells; opt_clean; check -assert; write_json {netlist}")
    log = os.path.join(work, "read.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"reading the RTL failed, see {log}")
    with open(netlist) as handle:
        return json.load(handle)


def is_combinational(cell_type):
    return cell_type.startswith(COMBINATIONAL_PREFIXES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="config_bridge")
    parser.add_argument("--reset", default="core_reset_n", help="the bridge's input that the reset falls on")
    parser.add_argument("--work", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    design = read_design(args.sources, args.top, args.work)
    module = design["modules"][args.top]
    cells = module["cells"]

    # Every cell must be known, so that no logic is taken for a wire
    for name, cell in cells.items():
        if cell["type"] not in SEQUENTIAL and not is_combinational(cell["type"]):
            fail(f"cell {name} of type {cell['type']} is neither a register nor logic")

    def outputs(cell):
        return [port for port, direction in cell["port_directions"].items() if direction == "output"]

    def inputs(cell):
        return [port for port, direction in cell["port_directions"].items() if direction == "input"]

    driver = {}
    for name, cell in cells.items():
        if is_combinational(cell["type"]):
            for port in outputs(cell):
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    def fanin_cone(bits):
        # Logic cells behind these bits, up to registers and ports
        cone, stack = set(), [bit for bit in bits if bit in driver]
        while stack:
            name = driver[stack.pop()]
            if name in cone:
                continue
            cone.add(name)
            for port in inputs(cells[name]):
                stack.extend(bit for bit in cells[name]["connections"][port] if bit in driver)
        return cone

    def cone_inputs(cone, bits):
        found = {bit for bit in bits if isinstance(bit, int)}
        for name in cone:
            for port in inputs(cells[name]):
                found.update(bit for bit in cells[name]["connections"][port] if isinstance(bit, int))
        return found

    def net_name(bits):
        # The best name of a net, or of a bit of a wider one
        found = []
        for name, net in module["netnames"].items():
            rank = (net.get("hide_name", 0), name.startswith("$"), len(name))
            if net["bits"] == bits:
                found.append((rank, name))
            elif len(bits) == 1 and bits[0] in net["bits"]:
                found.append((rank, f"{name}[{net['bits'].index(bits[0])}]"))
        return min(found)[1] if found else "unnamed"

    reset_bits = module["ports"][args.reset]["bits"]
    if len(reset_bits) != 1:
        fail(f"{args.reset} must be one bit")
    reset_bit = reset_bits[0]

    sequential = sorted(name for name, cell in cells.items() if cell["type"] in SEQUENTIAL)
    data_bits = {name: [bit for port in DATA_PINS if port in cells[name]["connections"]
                        for bit in cells[name]["connections"][port]] for name in sequential}
    cones = {name: fanin_cone(data_bits[name]) for name in sequential}

    primaries = [name for name in sequential if reset_bit in cone_inputs(cones[name], data_bits[name])]
    if not primaries:
        fail(f"no register samples {args.reset}")

    next_bit = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)) + 1

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    # Primary samplers' outputs, one bit each in order
    primary_q = []
    primary_names = []
    for name in primaries:
        q_bits = cells[name]["connections"]["Q"]
        primary_q.extend(q_bits)
        primary_names.append(net_name(q_bits))
    reset_view = new_bits(len(primaries))

    late_view = []
    late_primary = []
    late_names = []
    duplicates = {}
    for name in sequential:
        substitute = {}
        if name in primaries:
            substitute[reset_bit] = reset_view[primaries.index(name)]
        reached = cone_inputs(cones[name], data_bits[name])
        for index, bit in enumerate(primary_q):
            if bit in reached:
                view = new_bits(1)[0]
                substitute[bit] = view
                late_view.append(view)
                late_primary.append(index)
                late_names.append(f"{net_name(cells[name]['connections']['Q'])} reads {primary_names[index]}")
        if not substitute:
            continue
        # Copy the logic between the substituted bits and this register
        copy = {cell_name for cell_name in cones[name]
                if substitute.keys() & cone_inputs(fanin_cone_of_cell(cells, cell_name, driver, inputs),
                                                  [])}
        renamed = {}
        for cell_name in sorted(copy):
            cell = cells[cell_name]
            for port in outputs(cell):
                for bit in cell["connections"][port]:
                    renamed[bit] = new_bits(1)[0]
        mapping = {**substitute, **renamed}
        for cell_name in sorted(copy):
            cell = json.loads(json.dumps(cells[cell_name]))
            for port, bits in cell["connections"].items():
                cell["connections"][port] = [mapping.get(bit, bit) for bit in bits]
            duplicates[f"{cell_name}$view${name}"] = cell
        for port in DATA_PINS:
            if port in cells[name]["connections"]:
                cells[name]["connections"][port] = [mapping.get(bit, bit) for bit in cells[name]["connections"][port]]

    cells.update(duplicates)

    # One spare bit keeps every port at least one wide
    spare_in, spare_late = new_bits(2)
    module["ports"]["reset_view"] = {"direction": "input", "bits": reset_view + [spare_in]}
    module["ports"]["late_view"] = {"direction": "input", "bits": late_view + [spare_late]}
    module["ports"]["primary_q"] = {"direction": "output", "bits": primary_q}
    for port in ("reset_view", "late_view", "primary_q"):
        module["netnames"][port] = {"bits": module["ports"][port]["bits"], "attributes": {}}
    design["modules"] = {"config_bridge_views": module}

    views_json = os.path.join(args.work, "bridge_views.json")
    with open(views_json, "w") as handle:
        json.dump(design, handle)
    views_v = os.path.join(args.work, "bridge_views.v")
    log = os.path.join(args.work, "write.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", f"read_json {views_json}; check -assert; write_verilog -noattr {views_v}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"writing the netlist failed, see {log}")

    def string_list(items):
        return "'{" + ", ".join(f'"{item}"' for item in items) + "}"

    late_list = late_primary if late_primary else [0]
    late_text = late_names if late_names else ["none"]
    with open(os.path.join(args.work, "bridge_views_pkg.sv"), "w") as handle:
        handle.write("// Generated by checks/bridge_reset.py from the bridge RTL; not to be edited\n")
        handle.write("package bridge_views;\n")
        handle.write(f"    localparam int PRIMARIES = {len(primaries)};\n")
        handle.write(f"    localparam int LATE_VIEWS = {len(late_view)};\n")
        handle.write(f"    localparam int LATE_PRIMARY [{len(late_list)}] = '{{{', '.join(map(str, late_list))}}};\n")
        handle.write(f"    localparam string PRIMARY_NAME [{len(primaries)}] = {string_list(primary_names)};\n")
        handle.write(f"    localparam string LATE_NAME [{len(late_text)}] = {string_list(late_text)};\n")
        handle.write("endpackage\n")
    with open(os.path.join(args.work, "bridge_views.txt"), "w") as handle:
        for name in primary_names:
            handle.write(f"primary {name}\n")
        for name in late_names:
            handle.write(f"late {name}\n")
    print(f"bridge_reset: {len(primaries)} primary samplers of {args.reset}: {', '.join(primary_names)}")
    print(f"bridge_reset: {len(late_view)} late views: {'; '.join(late_names) if late_names else 'none'}")


def fanin_cone_of_cell(cells, cell_name, driver, inputs):
    # The cell with the logic behind it
    cone, stack = set(), [cell_name]
    while stack:
        name = stack.pop()
        if name in cone:
            continue
        cone.add(name)
        for port in inputs(cells[name]):
            stack.extend(driver[bit] for bit in cells[name]["connections"][port] if bit in driver)
    return cone


if __name__ == "__main__":
    main()
