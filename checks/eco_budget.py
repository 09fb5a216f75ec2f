#!/usr/bin/env python3
# ============================================================================
# eco_budget.py  Kept cells and budgets of the timing ECO
# ============================================================================
"""Compare the stepping's final DEF with the base's and hold the ECO to its budgets."""

import argparse
import re
import sys

from common import verdict
from floorplan_check import FILLER, SETTINGS, read_lef, read_settings

TOUCHED_LIMIT = 0.03
HOLD_AREA_LIMIT = 0.10

DELAY_CELL = re.compile(r"sg13g2_dlygate")
# Hold repair names its buffers so
HOLD_PREFIX = "hold"


def sequential_cells(liberty_paths):
    """Cells with a flop, latch or clock-gate group in Liberty."""
    names = set()
    for path in liberty_paths:
        with open(path) as liberty:
            text = liberty.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M):
            start = match.end()
            following = re.search(r"^\s*cell\s*\(", text[start:], re.M)
            body = text[start:start + following.start()] if following else text[start:]
            if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M) or "clock_gating_integrated_cell" in body:
                names.add(match.group(1))
    return names


def read_layout(path):
    """Components with master, place and orientation, and the drivers of clock nets."""
    with open(path) as source:
        text = source.read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise RuntimeError("%s has no COMPONENTS section" % path)
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise RuntimeError("%s: unparsed component %r" % (path, statement.strip()[:60]))
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[1]] = (words[2], place.groups()[1:] if place else None)
    clock_pins = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise RuntimeError("%s has no NETS section" % path)
    for statement in section.group(1).split(";"):
        if "USE CLOCK" in statement:
            clock_pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]))
    return components, clock_pins


def clock_tree_cells(components, clock_pins, masters):
    """Cells that drive a clock net."""
    cells = set()
    for instance, pin in clock_pins:
        if instance == "PIN" or instance not in components:
            continue
        if pin in masters.get(components[instance][0], {}).get("outputs", ()):
            cells.add(instance)
    return cells


def budgets(base, eco, kept, masters, prefix):
    """Failures and figures of the ECO against the base."""
    failures = []
    base_cells = {name: value for name, value in base.items() if not FILLER.match(value[0])}
    eco_cells = {name: value for name, value in eco.items() if not FILLER.match(value[0])}
    base_spares = {name: value for name, value in base_cells.items() if name.startswith(prefix)}
    eco_spares = {name: value for name, value in eco_cells.items() if name.startswith(prefix)}
    base_logic = set(base_cells) - set(base_spares)
    eco_logic = set(eco_cells) - set(eco_spares)
    standard = [name for name in base_logic if masters[base_cells[name][0]]["height"] < 10]

    added = sorted(eco_logic - base_logic)
    removed = sorted(base_logic - eco_logic)
    resized = sorted(name for name in base_logic & eco_logic if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in base_logic & eco_logic if base_cells[name][1] != eco_cells[name][1])
    touched = len(added) + len(resized) + len(removed)
    share = touched / len(standard)
    print("base standard cells %d (placed, fill cells and %d spare-group cells aside)"
          % (len(standard), len(base_spares)))
    print("added %d  resized %d  removed %d  moved %d  touched %d (%.2f%%, limit %.0f%%)"
          % (len(added), len(resized), len(removed), len(moved), touched, 100 * share, 100 * TOUCHED_LIMIT))

    for name in removed:
        failures.append(("touched", "%s was removed" % name))
    if share > TOUCHED_LIMIT:
        failures.append(("touched", "%d cells touched, %.2f%% of %d" % (touched, 100 * share, len(standard))))
    for name in sorted(kept):
        if name not in eco_cells:
            failures.append(("kept", "%s is gone" % name))
        elif eco_cells[name] != base_cells[name]:
            failures.append(("kept", "%s changed from %s to %s" % (name, base_cells[name], eco_cells[name])))
    for name in moved:
        if name not in kept:
            failures.append(("moved", "%s moved from %s to %s" % (name, base_cells[name][1], eco_cells[name][1])))

    # Spare groups unchanged
    changed = sorted(name for name in set(base_spares) | set(eco_spares)
                     if base_spares.get(name) != eco_spares.get(name))
    print("spare-group cells %d in the base, %d changed" % (len(base_spares), len(changed)))
    if not base_spares:
        failures.append(("spares", "the base holds no spare-group cell"))
    for name in changed:
        failures.append(("spares", "%s was %s, is %s" % (name, base_spares.get(name), eco_spares.get(name))))

    def area(cells):
        return sum(masters[value[0]]["width"] * masters[value[0]]["height"] for value in cells.values())

    hold = {name: value for name, value in eco_cells.items()
            if DELAY_CELL.match(value[0]) or name.startswith(HOLD_PREFIX)}
    standard_after = {name: value for name, value in eco_cells.items() if masters[value[0]]["height"] < 10}
    hold_share = area(hold) / area(standard_after)
    print("hold and delay cells %d, %.0f of %.0f um2 of standard cells (%.2f%%, limit %.0f%%)"
          % (len(hold), area(hold), area(standard_after), 100 * hold_share, 100 * HOLD_AREA_LIMIT))
    if hold_share >= HOLD_AREA_LIMIT:
        failures.append(("hold_area", "hold and delay cells take %.2f%% of standard-cell area" % (100 * hold_share)))
    return failures


def self_test(base, eco, kept, masters, prefix):
    """Damage copies of the ECO's cells and expect each budget to catch its fault."""
    flop = next(name for name in sorted(kept) if name in eco)
    movable = next(name for name, value in sorted(eco.items())
                   if name not in kept and not name.startswith(prefix) and not FILLER.match(value[0]) and value[1])
    spare = next(name for name in sorted(eco) if name.startswith(prefix))
    delay = next(value for value in eco.values() if DELAY_CELL.match(value[0]))
    count = int(TOUCHED_LIMIT * len(base)) + 1
    cases = []

    changed = dict(eco)
    changed[flop] = ("sg13g2_sdfrbp_2", eco[flop][1])
    cases.append(("kept", changed))

    changed = dict(eco)
    x, y, orient = eco[movable][1]
    changed[movable] = (eco[movable][0], (str(int(x) + 480), y, orient))
    cases.append(("moved", changed))

    changed = dict(eco)
    for index in range(count):
        changed["self_test_buffer_%d" % index] = ("sg13g2_buf_1", eco[movable][1])
    cases.append(("touched", changed))

    changed = dict(eco)
    for index in range(count):
        changed["%s_self_test_%d" % (HOLD_PREFIX, index)] = delay
    cases.append(("hold_area", changed))

    changed = dict(eco)
    x, y, orient = eco[spare][1]
    changed[spare] = (eco[spare][0], (str(int(x) + 480), y, orient))
    cases.append(("spares", changed))

    missed = 0
    for rule, damaged in cases:
        caught = any(failure[0] == rule for failure in budgets(base, damaged, kept, masters, prefix))
        print("self-test %-10s %s" % (rule, "caught" if caught else "MISSED"))
        missed += not caught
    return missed


def report(title, failures):
    for rule, text in failures[:20]:
        print("%-10s %s" % (rule, text))
    return verdict(title, not failures, note="" if not failures else " (%d failures)" % len(failures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the base revision")
    parser.add_argument("--eco", required=True, help="final DEF of the stepping")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty that marks sequential cells")
    parser.add_argument("--self-test", action="store_true", help="damage copies and expect every budget to fail")
    arguments = parser.parse_args()

    try:
        settings = read_settings(SETTINGS)
        masters, _ = read_lef(settings["lef_files"].split())
        base, clock_pins = read_layout(arguments.base)
        eco, _ = read_layout(arguments.eco)
        sequential = sequential_cells(arguments.liberty)
        if not sequential:
            raise RuntimeError("no sequential cell found in %s" % arguments.liberty)
        prefix = settings["spare_prefix"]
        kept = {name for name, value in base.items() if value[0] in sequential and not name.startswith(prefix)}
        kept |= {name for name, value in base.items() if masters[value[0]]["height"] >= 10}
        tree = clock_tree_cells(base, clock_pins, masters)
        kept |= tree
        print("kept cells %d (flops, latches and clock gates, banks, %d clock tree cells; spare groups apart)"
              % (len(kept), len(tree)))
        if arguments.self_test:
            missed = self_test(base, eco, kept, masters, prefix)
            return verdict("ECO BUDGET", missed == 0, self_test=True)
        failures = budgets(base, eco, kept, masters, prefix)
    except (OSError, RuntimeError, KeyError, StopIteration, ValueError, AttributeError) as error:
        print("ECO BUDGET FAIL: %s" % error)
        return 1
    return report("ECO BUDGET", failures)


if __name__ == "__main__":
    sys.exit(main())
