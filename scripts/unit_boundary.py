#!/usr/bin/env python3
# ============================================================================
# unit_boundary.py  Wrapper, recorder and replay bench of a unit
# ============================================================================
"""Cut one unit or group of units out of the top level as a module of its own, with a recorder that writes its
boundary in every cycle of the block's simulation and a bench that replays that recording into the unit's netlist."""

import argparse
import json
import os
import re
import sys

INSTANCE = re.compile(r"^([ \t]*)(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
GENERATE = re.compile(r"^([ \t]*)for\s*\(genvar\s+\w+.*?\)\s*begin\s*:\s*(\w+)\s*\n", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(?:(input|output)\s+)?logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[,;]?\s*$", re.M)
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", re.M)
CLOCK_PINS = ("clk",)


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def instance_texts(top_text, names):
    """Text of each named instance or generate block of the top, in source order."""
    found = {}
    for match in GENERATE.finditer(top_text):
        if match.group(2) in names:
            indent = match.group(1)
            end = re.compile(r"^%send\b[^\n]*\n" % re.escape(indent), re.M).search(top_text, match.end())
            if not end:
                raise ValueError("generate block %s has no end" % match.group(2))
            found[match.group(2)] = (match.start(), top_text[match.start():end.end()])
    for match in INSTANCE.finditer(top_text):
        if match.group(3) in names:
            found[match.group(3)] = (match.start(), match.group(0))
    missing = [name for name in names if name not in found]
    if missing:
        raise ValueError("no instance or generate block %s in the top level" % ", ".join(missing))
    return [text for _, text in sorted(found.values())]


def module_ports(rtl_dir, module):
    path = os.path.join(rtl_dir, module + ".sv")
    with open(path) as source:
        header = re.search(r"^module\s+%s\b.*?\);" % module, source.read(), re.M | re.S)
    if not header:
        raise ValueError("no module %s in %s" % (module, path))
    return dict((name, direction) for direction, name in PORT.findall(header.group(0)))


def boundary(top_text, texts, rtl_dir):
    """Signals of the top that the unit reads and drives, with their widths."""
    widths = {}
    for _, high, low, name in DECLARATION.findall(top_text):
        widths[name] = int(high) - int(low) + 1 if high else 1
    read, driven, clocks = [], [], []
    for text in texts:
        for match in INSTANCE.finditer(text):
            ports = module_ports(rtl_dir, match.group(2))
            for pin, expression in CONNECTION.findall(match.group(4)):
                if pin not in ports:
                    raise ValueError("%s has no port %s" % (match.group(2), pin))
                names = [name for name in re.findall(r"[A-Za-z_]\w*", expression) if name in widths]
                if len(names) != 1:
                    raise ValueError("connection .%s(%s) names no single signal of the top" % (pin, expression))
                target = driven if ports[pin] == "output" else clocks if pin in CLOCK_PINS else read
                if names[0] not in target:
                    target.append(names[0])
    inputs = [name for name in read if name not in driven and name not in clocks]
    return clocks, inputs, driven, widths


# ----------------------------------------------------------------------------
# Generated sources
# ----------------------------------------------------------------------------

def declaration(direction, name, widths):
    width = widths[name]
    return "%s logic %s%s" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name)


def write_unit(path, texts, clocks, inputs, outputs, widths):
    ports = [declaration("input ", name, widths) for name in clocks + inputs]
    ports += [declaration("output", name, widths) for name in outputs]
    with open(path, "w") as target:
        target.write("module unit_boundary (\n    %s\n);\n\n" % ",\n    ".join(ports))
        target.write("\n\n".join(text.rstrip("\n") for text in texts) + "\n\nendmodule\n")


def write_recorder(path, scope, clock, inputs, outputs, recording):
    def vector(names):
        return "{%s}" % ", ".join("%s.%s" % (scope, name) for name in names)
    with open(path, "w") as target:
        target.write("module unit_recorder;\n\n    integer file;\n\n")
        target.write("    initial file = $fopen(\"%s\", \"w\");\n\n" % recording)
        target.write("    always @(negedge %s.%s) begin\n" % (scope, clock))
        target.write("        $fwrite(file, \"%%h %%h\\n\", %s, %s);\n    end\n\n" % (vector(inputs), vector(outputs)))
        target.write("    final $fclose(file);\n\nendmodule\n")


def write_replay(path, clock, inputs, outputs, widths, recording, period_ns):
    input_width = sum(widths[name] for name in inputs)
    output_width = sum(widths[name] for name in outputs)
    lines = [
        "`timescale 1ns/1ps",
        "module unit_replay;",
        "",
        "    localparam real PERIOD_NS = %.3f;" % period_ns,
        "",
        "    logic %s = 1'b0;" % clock,
    ]
    lines += ["    %s;" % declaration("", name, widths).strip() for name in inputs + outputs]
    lines += [
        "    logic [%d:0] recorded_inputs;" % (input_width - 1),
        "    logic [%d:0] recorded_outputs;" % (output_width - 1),
        "    logic [%d:0] expected_outputs;" % (output_width - 1),
        "",
        "    unit_boundary dut (%s);" % ", ".join(".%s(%s)" % (name, name) for name in [clock] + inputs + outputs),
        "",
        "    // Unknown bits are driven low. The RTL run leaves the valid flags",
        "    // unknown until the first frame arrives, which in gates would leave",
        "    // every register behind a clock gate unknown for good.",
        "    function automatic logic [%d:0] known(input logic [%d:0] value);" % (input_width - 1, input_width - 1),
        "        for (int i = 0; i < %d; i++) known[i] = value[i] === 1'b1;" % input_width,
        "    endfunction",
        "",
        "    initial forever begin",
        "        #(PERIOD_NS / 2.0);",
        "        %s = ~%s;" % (clock, clock),
        "    end",
        "",
        "    // Each line holds the unit's boundary in the cycle after a rising edge,",
        "    // so it is applied at the next edge of the replay",
        "    // The activity file ends at the last event before the run's end, so",
        "    // one is placed at the end of the load window",
        "    real  window_end_ns;",
        "    logic window_end = 1'b0;",
        "",
        "    initial begin",
        "        if ($value$plusargs(\"window_end_ns=%f\", window_end_ns)) begin",
        "            #(window_end_ns);",
        "            window_end = 1'b1;",
        "        end",
        "    end",
        "",
        "    real    input_delay_ns;",
        "    integer file;",
        "    integer cycles = 0;",
        "    integer mismatches = 0;",
        "",
        "    initial begin",
        "        if (!$value$plusargs(\"input_delay_ns=%f\", input_delay_ns)) begin",
        "            $display(\"REPLAY FAIL: no +input_delay_ns\");",
        "            $finish;",
        "        end",
        "        file = $fopen(\"%s\", \"r\");" % recording,
        "        if (file == 0 || $fscanf(file, \"%h %h\\n\", recorded_inputs, recorded_outputs) != 2) begin",
        "            $display(\"REPLAY FAIL: no recording\");",
        "            $finish;",
        "        end",
        "        {%s} = known(recorded_inputs);" % ", ".join(inputs),
        "        forever begin",
        "            @(posedge %s);" % clock,
        "            #(input_delay_ns);",
        "            {%s} = known(recorded_inputs);" % ", ".join(inputs),
        "            expected_outputs = recorded_outputs;",
        "            cycles++;",
        "            if ($fscanf(file, \"%h %h\\n\", recorded_inputs, recorded_outputs) != 2) begin",
        "                $display(\"REPLAY CYCLES %0d MISMATCHES %0d\", cycles, mismatches);",
        "                $finish;",
        "            end",
        "            // Outputs are compared just before the next edge, once known in the block",
        "            #(PERIOD_NS - input_delay_ns - 0.1);",
        "            if (!$isunknown(expected_outputs) && {%s} !== expected_outputs) mismatches++;" % ", ".join(outputs),
        "        end",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top-level RTL")
    parser.add_argument("--instances", required=True, nargs="+", help="instances or generate blocks of the unit")
    parser.add_argument("--scope", required=True, help="the top's instance in the block's bench")
    parser.add_argument("--design", required=True, help="design description with the clock periods")
    parser.add_argument("--out", required=True, help="folder for the sources and the recording")
    arguments = parser.parse_args()

    try:
        with open(arguments.top) as source:
            top_text = source.read()
        texts = instance_texts(top_text, arguments.instances)
        clocks, inputs, outputs, widths = boundary(top_text, texts, os.path.dirname(arguments.top))
        if len(clocks) != 1:
            raise ValueError("the unit must have one clock, not %s" % (", ".join(clocks) or "none"))
        with open(arguments.design) as source:
            periods = {clock["port"]: clock["period_ns"] for clock in json.load(source)["clocks"]}
        period_ns = float(periods[clocks[0]])
    except (OSError, ValueError, KeyError) as error:
        print("unit boundary: %s" % error, file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    recording = os.path.abspath(os.path.join(arguments.out, "boundary.hex"))
    write_unit(os.path.join(arguments.out, "unit_boundary.sv"), texts, clocks, inputs, outputs, widths)
    write_recorder(os.path.join(arguments.out, "unit_recorder.sv"), arguments.scope, clocks[0], inputs, outputs,
                   recording)
    write_replay(os.path.join(arguments.out, "unit_replay.sv"), clocks[0], inputs, outputs, widths, recording,
                 period_ns)
    print("unit boundary: clock %s, %d inputs of %d bits, %d outputs of %d bits"
          % (clocks[0], len(inputs), sum(widths[name] for name in inputs), len(outputs),
             sum(widths[name] for name in outputs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
