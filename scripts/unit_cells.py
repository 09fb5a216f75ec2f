#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Cell count and area per unit of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Units in data order, by the first level of the instance path
UNITS = [
    ("Writer and write rotator", ["u_spectra_writer", "u_write_rotator"]),
    ("Bank pairs (8)", ["gen_bank"]),
    ("Reader and read rotator", ["u_frame_reader", "u_read_rotator"]),
    ("Spatial FFT", ["u_spatial_fft"]),
    ("Magnitude", ["u_magnitude"]),
    ("CFAR (8 beams)", ["gen_cfar", "u_cfar_control"]),
    ("Peak select", ["u_peak_select"]),
    ("Interpolators", ["gen_interpolator"]),
    ("Detection FIFO", ["u_detection_fifo"]),
    ("Register port", ["u_config_bridge", "u_register_file"]),
    ("Resets and top level", ["u_core_reset", "u_cfg_reset", ""]),
]

FLOP = re.compile(r"sg13g2_s?df|sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        text = open(path).read()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def unit_of(name):
    first = name.lstrip("\\").split(".")[0] if "." in name else ""
    first = re.sub(r"\[\d+\]$", "", first)
    for unit, prefixes in UNITS:
        if first in prefixes:
            return unit
    sys.exit(f"instance {name} lies in no known unit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--format", choices=["text", "tsv"], default="text")
    arguments = parser.parse_args()

    areas = read_areas(arguments.lib)
    text = open(arguments.netlist).read()
    body = text[text.index(");") + 2:]

    totals = defaultdict(lambda: defaultdict(float))
    macros = 0
    for cell, name in INSTANCE.findall(body):
        if cell.startswith("RM_IHPSG13"):
            macros += 1
            continue
        if cell not in areas:
            if cell.startswith("sg13g2_"):
                sys.exit(f"cell {cell} has no area in the libraries")
            continue
        if PHYSICAL.match(cell):
            continue
        unit = totals[unit_of(name)]
        if BUFFER.match(cell):
            unit["buffers"] += 1
        elif TIE.match(cell):
            unit["ties"] += 1
        else:
            unit["cells"] += 1
            unit["area"] += areas[cell]
            if FLOP.match(cell):
                unit["flops"] += 1
                unit["scan_area"] += areas[arguments.scan_flop]
            else:
                unit["scan_area"] += areas[cell]
            if CLOCK_GATE.match(cell):
                unit["gates"] += 1

    columns = ["flops", "gates", "cells", "area", "scan_area", "buffers", "ties"]
    rows = [(unit, totals[unit]) for unit, _ in UNITS if unit in totals]
    summed = {column: sum(row[column] for _, row in rows) for column in columns}
    rows.append(("Total", summed))

    if arguments.format == "tsv":
        print("unit\t" + "\t".join(columns))
        for unit, row in rows:
            print(unit + "\t" + "\t".join(f"{row[column]:.0f}" for column in columns))
    else:
        print(f"{'Unit':<26}{'Flops':>8}{'Gates':>7}{'Cells':>9}{'Area um2':>12}{'Scan um2':>12}{'Buffers':>9}{'Ties':>6}")
        for unit, row in rows:
            print(f"{unit:<26}{row['flops']:>8.0f}{row['gates']:>7.0f}{row['cells']:>9.0f}"
                  f"{row['area']:>12.0f}{row['scan_area']:>12.0f}{row['buffers']:>9.0f}{row['ties']:>6.0f}")
    print(f"Macros {macros}", file=sys.stderr)


if __name__ == "__main__":
    main()
