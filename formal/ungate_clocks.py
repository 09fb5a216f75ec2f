# ============================================================================
# ungate_clocks.py  Turn gated registers into enabled registers
# ============================================================================
#
# usage: yosys -y ungate_clocks.py -- READ_SCRIPT OUTPUT_RTLIL

import os
import sys

from pyosys import libyosys as ys

GATE_CELL = "\\sg13g2_slgcp_1"


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def net_name(signal):
    bit = signal.as_bit()
    if bit.wire is None:
        return None
    return (bit.wire.name.str(), bit.offset)


read_script, output = sys.argv[1], sys.argv[2]
design = ys.yosys_get_design()
ys.run_pass("script " + read_script, design)
ys.run_pass("opt_clean", design)

# A register behind the gate cell loads exactly when the gate's enable was
# high during the low clock phase, so one clock with a register enable is
# the same machine and needs half the solver steps. Cells are looked up by
# name, so that no handle to a removed cell is kept.
for module in design.selected_whole_modules_warn():
    gates = {}
    for cell in module.selected_cells():
        if cell.type.str() == GATE_CELL:
            gates[net_name(port(cell, "\\GCLK"))] = (
                cell.name, port(cell, "\\CLK"), port(cell, "\\GATE"), port(cell, "\\SCE"))

    registers = []
    for cell in module.selected_cells():
        if not cell.hasPort(ys.IdString("\\CLK")) or cell.type.str() == GATE_CELL:
            continue
        clock = port(cell, "\\CLK")
        if clock.size() == 1 and net_name(clock) in gates:
            if cell.type.str() != "$dff":
                ys.log_error("%s is a %s behind a clock gate\n" % (cell.name.str(), cell.type.str()))
            registers.append((cell.name, net_name(clock)))

    for index, (name, clock) in enumerate(registers):
        register = module.cell(name)
        _, gate_clock, gate_enable, test_enable = gates[clock]
        enable = module.addWire(ys.IdString("$ungate_enable_%d" % index), 1)
        module.addOr(ys.IdString("$ungate_or_%d" % index), gate_enable, test_enable, ys.SigSpec(enable))
        module.addDffe(ys.IdString("$ungate_dff_%d" % index), gate_clock, ys.SigSpec(enable),
                       port(register, "\\D"), port(register, "\\Q"))
        module.remove(register)

    for name, _, _, _ in gates.values():
        module.remove(module.cell(name))
    ys.log("%s: %d gated registers, %d gates removed\n" % (module.name.str(), len(registers), len(gates)))

ys.run_pass("opt_clean", design)
ys.run_pass("write_rtlil " + output, design)

# The bindings crash while freeing their handles after the design has been
# edited, so the process ends here once the netlist is written.
ys.log_flush()
os._exit(0)
