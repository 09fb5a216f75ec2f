#!/usr/bin/env python3
# ============================================================================
# eco_budget.py  Kept cells and budgets of the timing ECO
# ============================================================================
"""Compare the stepping's final DEF with the base's and hold the ECO to its budgets."""

import argparse
import re
import sys

from common import verdict
from floorplan_check import FILLER, SETTINGS, print_used, read_def, read_lef, read_settings, read_used, \
    rewired_spares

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


# ----------------------------------------------------------------------------
# Metal change
# ----------------------------------------------------------------------------

def metal_budget(base, eco, masters, prefix, listed):
    """Failures of a metal change against the layout it started from."""
    failures = []
    before, after = base["components"], eco["components"]
    if not before or not after:
        raise RuntimeError("%s holds no cell" % (eco if before else base)["path"])

    def place(component):
        return component["x"], component["y"], component["orient"]

    common = set(before) & set(after)
    changes = {
        "added": sorted(set(after) - set(before)),
        "removed": sorted(set(before) - set(after)),
        "resized": sorted(name for name in common if before[name]["master"] != after[name]["master"]),
        "moved": sorted(name for name in common if place(before[name]) != place(after[name])),
    }
    fill = sum(bool(FILLER.match(component["master"])) for component in before.values())
    print("cells %d in the base, %d of them fill and decap" % (len(before), fill))
    print("  ".join("%s %d" % (rule, len(names)) for rule, names in changes.items()))
    failures += [("added", "%s %s at %s" % (name, after[name]["master"], place(after[name])))
                 for name in changes["added"]]
    failures += [("removed", "%s %s at %s" % (name, before[name]["master"], place(before[name])))
                 for name in changes["removed"]]
    failures += [("resized", "%s was %s, is %s" % (name, before[name]["master"], after[name]["master"]))
                 for name in changes["resized"]]
    failures += [("moved", "%s was at %s, is at %s" % (name, place(before[name]), place(after[name])))
                 for name in changes["moved"]]

    used = rewired_spares(eco, base, masters, prefix)
    print_used(after[name]["master"] for name in used)
    if listed is not None:
        unlisted = sorted(set(used) - set(listed))
        unused = sorted(set(listed) - set(used))
        print("listed %d, used but not listed %d, listed but wired as in the base %d"
              % (len(listed), len(unlisted), len(unused)))
        failures += [("used_list", "%s is used but not listed" % name) for name in unlisted]
        failures += [("used_list", "%s is listed but wired as in the base" % name) for name in unused]
    return failures


def metal_self_test(base, eco, masters, prefix, listed):
    """Damage copies of the metal layout and its list, and expect each rule to catch its fault."""
    components = eco["components"]
    used = set(rewired_spares(eco, base, masters, prefix))
    logic = next(name for name, component in sorted(components.items())
                 if component["master"] == "sg13g2_inv_1" and not name.startswith(prefix))
    fill = next(name for name, component in sorted(components.items()) if FILLER.match(component["master"]))
    spare = next(name for name in sorted(components) if name.startswith(prefix) and name not in used)
    pin = masters[components[spare]["master"]]["inputs"][0]
    other_net = next(net for net in eco["nets"] if not net.startswith(prefix))

    def changed(name=None, **values):
        damaged = dict(eco, components=dict(components), net_of=dict(eco["net_of"]))
        if values:
            damaged["components"][name] = dict(components[name], **values)
        return damaged

    added = changed()
    added["components"]["self_test_buffer"] = dict(components[logic], master="sg13g2_buf_1")
    removed = changed()
    del removed["components"][fill]
    rewired = changed()
    rewired["net_of"][(spare, pin)] = other_net
    cases = [
        ("moved", "logic cell moved 0.48 um", changed(logic, x=components[logic]["x"] + 0.48), listed),
        ("resized", "inverter made stronger", changed(logic, master="sg13g2_inv_2"), listed),
        ("added", "buffer added", added, listed),
        ("removed", "fill cell removed", removed, listed),
    ]
    if listed is not None:
        shorter = dict(listed)
        del shorter[min(shorter)]
        cases += [
            ("used_list", "used spare missing from list", eco, shorter),
            ("used_list", "unlisted spare rewired", rewired, listed),
        ]

    missed = 0
    for rule, label, damaged, damaged_list in cases:
        caught = any(failure[0] == rule for failure in metal_budget(base, damaged, masters, prefix, damaged_list))
        print("self-test %-10s %-30s %s" % (rule, label, "caught" if caught else "MISSED"))
        missed += not caught
    return missed


def metal_main(arguments, settings, masters):
    prefix = settings["spare_prefix"]
    listed = read_used(arguments.used) if arguments.used else None
    base = read_def(arguments.base, masters["SITES"])
    eco = read_def(arguments.eco, masters["SITES"])
    if arguments.self_test:
        missed = metal_self_test(base, eco, masters, prefix, listed)
        return verdict("METAL BUDGET", missed == 0, self_test=True)
    return report("METAL BUDGET", metal_budget(base, eco, masters, prefix, listed))


def report(title, failures):
    for rule, text in failures[:20]:
        print("%-10s %s" % (rule, text))
    return verdict(title, not failures, note="" if not failures else " (%d failures)" % len(failures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the base revision, or with --metal the final"
                                                       " DEF that the metal change started from")
    parser.add_argument("--eco", required=True, help="final DEF of the stepping, or with --metal the metal layout")
    parser.add_argument("--liberty", action="append", help="Liberty that marks sequential cells")
    parser.add_argument("--metal", action="store_true", help="hold a metal change to unchanged cells, fill included")
    parser.add_argument("--used", help="with --metal, the spares that the change lists as used")
    parser.add_argument("--self-test", action="store_true", help="damage copies and expect every budget to fail")
    arguments = parser.parse_args()
    if arguments.metal == bool(arguments.liberty) or (arguments.used and not arguments.metal):
        parser.error("give --liberty for the timing ECO, or --metal with an optional --used")

    try:
        settings = read_settings(SETTINGS)
        masters, _ = read_lef(settings["lef_files"].split())
        if arguments.metal:
            return metal_main(arguments, settings, masters)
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
        print("%s FAIL: %s" % ("METAL BUDGET" if arguments.metal else "ECO BUDGET", error))
        return 1
    return report("ECO BUDGET", failures)


if __name__ == "__main__":
    sys.exit(main())
