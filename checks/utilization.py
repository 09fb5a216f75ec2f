#!/usr/bin/env python3
# ============================================================================
# utilization.py  Core utilization at the floorplan and after routing
# ============================================================================
"""Print the utilization of the floorplan and final DEFs, and hold the floorplan to its target."""

import argparse
import re
import shutil
import sys
import tempfile

from common import verdict
from floorplan_check import SETTINGS, UTILIZATION_TOLERANCE, core_box, read_def, read_lef, read_settings

# Fillers only close the rows, so they count as free area
FILLER = re.compile(r"sg13g2_(fill|decap)")


def utilization(path, masters):
    design = read_def(path, masters["SITES"])
    x0, y0, x1, y1 = core_box(design)
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if component["master"].startswith("RM_"):
            macros += area
        elif not FILLER.match(component["master"]):
            cells += area
    core = (x1 - x0) * (y1 - y0)
    return (cells + macros) / core, cells, macros, core


def report(floorplan_path, final_path, target, ceiling, masters):
    failures = []
    for stage, path in (("floorplan", floorplan_path), ("final", final_path)):
        share, cells, macros, core = utilization(path, masters)
        print("%-9s  utilization %5.1f%%  cells %8.0f um2  macros %8.0f um2  core %9.0f um2"
              % (stage, 100 * share, cells, macros, core))
        if stage == "floorplan":
            print("floorplan  %+.2f points against the target of %.0f%%, ceiling %.2f%%"
                  % (100 * (share - target), 100 * target, 100 * ceiling))
            if share > ceiling or share < target - UTILIZATION_TOLERANCE:
                failures.append("floorplan utilization %.2f%% is outside %.0f%% - %.0f points to %.2f%%"
                                % (100 * share, 100 * target, 100 * UTILIZATION_TOLERANCE, 100 * ceiling))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--final", required=True, help="DEF written after routing")
    parser.add_argument("--self-test", action="store_true",
                        help="drop the banks from a copy of the floorplan and expect the target to fail")
    arguments = parser.parse_args()

    try:
        settings = read_settings(SETTINGS)
        masters, _ = read_lef(settings["lef_files"].split())
        target = float(settings["core_utilization"])
        ceiling = float(settings["core_utilization_ceiling"])
        floorplan_path = arguments.floorplan
        if arguments.self_test:
            with open(arguments.floorplan) as source:
                text = source.read()
            text, count = re.subn(r"^\s*-\s+\S+\s+RM_\S+.*?;\s*$\n", "", text, flags=re.M)
            scratch = tempfile.mkdtemp(prefix="utilization_")
            floorplan_path = scratch + "/floorplan.def"
            with open(floorplan_path, "w") as target_file:
                target_file.write(text)
            print("self-test: %d banks dropped from the floorplan" % count)
        failures = report(floorplan_path, arguments.final, target, ceiling, masters)
        if arguments.self_test:
            shutil.rmtree(scratch)
    except (OSError, KeyError, ValueError, AttributeError, RuntimeError) as error:
        print("UTILIZATION FAIL: cannot run: %s" % error)
        return 1

    for failure in failures:
        print("FAIL %s" % failure)
    return verdict("UTILIZATION", bool(failures) == arguments.self_test, arguments.self_test)


if __name__ == "__main__":
    sys.exit(main())
