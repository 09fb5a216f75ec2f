#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py  Floorplan, pin, layer and scan chain rules
# ============================================================================
"""Hold the floorplan and placed DEFs to the floorplan and scan targets."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(PROJECT_ROOT, "flow", "settings.tcl")

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
CHAIN_COUNT = 9
BANK_NAME = re.compile(r"gen_bank\\?\[(\d+)\\?\]\.u_bank_pair\.u_sram_([ab])\b")
ORIENTATIONS = {"R0": "N", "MX": "FS"}


# ----------------------------------------------------------------------------
# Settings and LEF
# ----------------------------------------------------------------------------

def read_settings(path):
    """Evaluate the flow's settings in Tcl and return the variables."""
    names = ["lef_files", "bank_master", "bank_rows", "core_utilization", "core_aspect",
             "macro_halo", "bank_spacing", "trunk_spacing", "channel_height", "tier_spacing",
             "west_column", "top_signal_layer", "signal_layers", "scan_core_chains"]
    script = "source {%s}\n" % path
    for name in names:
        script += "puts \"%s=[string map {\\n { }} [set %s]]\"\n" % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            timeout=60, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value
    return values


def read_lef(paths):
    """Sizes and signal pin boxes of masters, site heights and the routing layer order."""
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                                        pin.group(2)):
                    pins.append(tuple(float(value) for value in rect.groups()))
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": pins,
            }
    masters["SITES"] = sites
    return masters, layers


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(section):
    """Split a DEF section into its '- name ... ;' statements."""
    for part in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        yield part.rsplit(";", 1)[0]


def read_def(path, sites):
    with open(path) as source:
        text = source.read()
    design = {"path": path}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y = int(match.group(2)), int(match.group(3))
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x, step_y = int(match.group(6)), int(match.group(7))
        top = (y + count_y * step_y) / scale if step_y else y / scale + sites[match.group(1)]
        rows.append((match.group(1), x / scale, y / scale, (x + count_x * step_x) / scale, top))
    design["rows"] = rows

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[0]] = {
            "master": words[1],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        name = statement.split()[0]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        if statement.startswith("PLACEMENT"):
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                    statement):
                blockages.append(tuple(int(value) / scale for value in rect.groups()))
    design["blockages"] = blockages

    nets = {}
    net_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        name = statement.split()[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = terminals
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            net_layers.add(match.group(1))
    design["nets"] = nets
    design["net_layers"] = net_layers

    special_layers = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)):
            special_layers.add(match.group(1))
    design["special_layers"] = special_layers
    return design


def core_box(design):
    rows = design["rows"]
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[3] for row in rows), max(row[4] for row in rows))


def component_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-3 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-3)


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check_utilization(design, settings, masters, failures):
    x0, y0, x1, y1 = core_box(design)
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            failures.append(("utilization", "no LEF size for %s" % component["master"]))
            return
        area += master["width"] * master["height"]
    utilization = area / ((x1 - x0) * (y1 - y0))
    target = float(settings["core_utilization"])
    aspect = (x1 - x0) / (y1 - y0)
    aspect_target = float(settings["core_aspect"])
    print("utilization %.4f (target %.2f), core %.2f x %.2f um, aspect %.4f (target %.2f)"
          % (utilization, target, x1 - x0, y1 - y0, aspect, aspect_target))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(("utilization", "%.4f is outside %.2f +/- %.2f"
                         % (utilization, target, UTILIZATION_TOLERANCE)))
    if abs(aspect - aspect_target) > ASPECT_TOLERANCE:
        failures.append(("aspect", "%.4f is outside %.2f +/- %.2f"
                         % (aspect, aspect_target, ASPECT_TOLERANCE)))


def pin_side(master, orient):
    """Edge of the placed bank that its signal pins lie on, from the LEF."""
    pins = master["pins"]
    if not pins:
        return None
    low = min(pin[1] for pin in pins)
    high = max(pin[3] for pin in pins)
    edge = "south" if low < master["height"] - high else "north"
    if orient in ("FS", "S"):
        edge = "north" if edge == "south" else "south"
    return edge


def check_banks(design, settings, masters, failures):
    bank_master = settings["bank_master"]
    master = masters[bank_master]
    rows = [entry.split() for entry in re.findall(r"\{([^{}]*)\}", settings["bank_rows"])]
    banks = {}
    for name, component in design["components"].items():
        if component["master"] != bank_master:
            continue
        match = BANK_NAME.search(name)
        if not match:
            failures.append(("banks", "%s is not named as a bank" % name))
            continue
        banks[(match.group(2), int(match.group(1)))] = component
    if len(banks) != 16:
        failures.append(("banks", "%d banks found, 16 expected" % len(banks)))
        return

    row_boxes = []
    for row, (row_set, first, orientation) in enumerate(rows):
        first = int(first)
        members = [banks[(row_set, first + column)] for column in range(4)]
        boxes = [component_box(member, master) for member in members]
        for column, member in enumerate(members):
            label = "%s%d" % (row_set.upper(), first + column)
            if member["orient"] != ORIENTATIONS[orientation]:
                failures.append(("orientation", "%s is %s, planned %s"
                                 % (label, member["orient"], ORIENTATIONS[orientation])))
            if abs(member["y"] - members[0]["y"]) > 1e-3:
                failures.append(("rows", "%s is off row %d" % (label, row + 1)))
        for column in range(3):
            gap = boxes[column + 1][0] - boxes[column][2]
            planned = float(settings["trunk_spacing" if column == 1 else "bank_spacing"])
            if gap < 0 or abs(gap - planned) > 1.0:
                failures.append(("rows", "row %d gap after column %d is %.2f um, planned %.1f"
                                 % (row + 1, column + 1, gap, planned)))
        row_boxes.append((boxes[0][0], min(box[1] for box in boxes),
                          boxes[-1][2], max(box[3] for box in boxes)))

    x0, y0, x1, y1 = core_box(design)
    row_height = design["rows"][0][4] - design["rows"][0][2]
    if y1 - row_boxes[0][3] > row_height:
        failures.append(("rows", "tier 1 is %.2f um below the north edge" % (y1 - row_boxes[0][3])))
    west = row_boxes[0][0] - x0
    if abs(west - float(settings["west_column"])) > 1.0:
        failures.append(("rows", "west column is %.2f um" % west))
    for upper, lower, planned, name in ((0, 1, "channel_height", "channel 1"),
                                        (1, 2, "tier_spacing", "tier gap"),
                                        (2, 3, "channel_height", "channel 2")):
        gap = row_boxes[upper][1] - row_boxes[lower][3]
        if gap < 0 or abs(gap - float(settings[planned])) > row_height:
            failures.append(("rows", "%s is %.2f um, planned %s" % (name, gap, settings[planned])))
        print("%s %.2f um" % (name, gap))

    # Pins face the channel inside each tier
    for row, facing in enumerate(("south", "north", "south", "north")):
        row_set, first, _ = rows[row]
        side = pin_side(master, banks[(row_set, int(first))]["orient"])
        if side != facing:
            failures.append(("orientation", "row %d pins face %s, the channel lies %s"
                             % (row + 1, side, facing)))


def check_keepouts(design, settings, masters, failures):
    halo = float(settings["macro_halo"])
    bank_master = settings["bank_master"]
    keepouts = []
    for component in design["components"].values():
        if component["master"] == bank_master and component["x"] is not None:
            x0, y0, x1, y1 = component_box(component, masters[bank_master])
            keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    keepouts += design["blockages"]
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == bank_master or component["x"] is None:
            continue
        box = component_box(component, masters[component["master"]])
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    if intruders:
        failures.append(("keepouts", "%d cells in keep-outs, such as %s" % (len(intruders), intruders[0])))
    print("keep-outs %d, cells inside %d" % (len(keepouts), len(intruders)))


def check_pins(design, settings, layers, failures):
    die = design["die"]
    top = layers.index(settings["top_signal_layer"])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] == "TopMetal2":
                failures.append(("layers", "supply pin %s on TopMetal2" % name))
            continue
        if pin["x"] is None:
            failures.append(("pins", "%s is not placed" % name))
            continue
        if pin["layer"] not in layers or layers.index(pin["layer"]) > top:
            failures.append(("layers", "pin %s on %s" % (name, pin["layer"])))
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        planned = "west" if name.startswith("spec_") else "east" if name.startswith("det_") else "south"
        if side != planned:
            failures.append(("pins", "%s is on the %s edge, planned %s" % (name, side, planned)))


def check_layers(design, settings, layers, failures):
    top = layers.index(settings["top_signal_layer"])
    highest = settings["signal_layers"].split("-")[-1]
    if layers.index(highest) > top:
        failures.append(("layers", "signal routing reaches %s" % highest))
    for layer in design["net_layers"]:
        if layer in layers and layers.index(layer) > top:
            failures.append(("layers", "signal wire on %s" % layer))
    if "TopMetal2" in design["special_layers"]:
        failures.append(("layers", "supply wires on TopMetal2"))


def next_link(design, net_of, net, scan_flops, chain):
    """Next scan flop or the chain's output, through buffers and inverters."""
    queue = [net]
    visited = set()
    while queue:
        net = queue.pop(0)
        if net is None or net in visited or len(visited) > 5000:
            continue
        visited.add(net)
        terminals = design["nets"][net]
        if ("PIN", "scan_out[%d]" % chain) in terminals:
            return "OUT"
        for instance, pin in terminals:
            if pin == "SCD" and instance in scan_flops:
                return instance
        for instance, pin in terminals:
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                queue.append(net_of.get((instance, "X")) or net_of.get((instance, "Y")))
    return None


def check_chains(design, settings, failures):
    net_of = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("sg13g2_sdf")}
    seen = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        link = next_link(design, net_of, net, scan_flops, chain)
        while link not in (None, "OUT") and link not in seen:
            seen.add(link)
            length += 1
            link = next_link(design, net_of, net_of.get((link, "Q")), scan_flops, chain)
        lengths.append(length)
        if link != "OUT":
            failures.append(("chains", "chain %d breaks after %d flops" % (chain, length)))
    print("chain lengths %s, scan flops %d" % (" ".join(str(value) for value in lengths), len(scan_flops)))
    if len(seen) != len(scan_flops):
        failures.append(("chains", "%d of %d scan flops are on a chain" % (len(seen), len(scan_flops))))
    core = lengths[:int(settings["scan_core_chains"])]
    if core and max(core) - min(core) > max(1, 0.02 * max(core)):
        failures.append(("chains", "core chains range from %d to %d flops" % (min(core), max(core))))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checks(floorplan_path, placed_path, settings, masters, layers):
    failures = []
    floorplan = read_def(floorplan_path, masters["SITES"])
    check_utilization(floorplan, settings, masters, failures)
    placed = read_def(placed_path, masters["SITES"])
    check_banks(placed, settings, masters, failures)
    check_keepouts(placed, settings, masters, failures)
    check_pins(placed, settings, layers, failures)
    check_layers(placed, settings, layers, failures)
    check_chains(placed, settings, failures)
    return failures


def alter(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count == 0:
        raise RuntimeError("self-test: nothing to alter for %r" % pattern)
    return changed


def self_test(floorplan_path, placed_path, settings, masters, layers):
    """Alter copies of the DEFs and expect each rule to catch its fault."""
    with open(placed_path) as source:
        placed = source.read()
    with open(floorplan_path) as source:
        floorplan = source.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", placed).group(1))
    bank = re.search(r"^\s*-\s+(\S*u_sram_a\S*)\s+\S+\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", placed, re.M)
    inside_x = int(bank.group(2)) + 50 * scale
    inside_y = int(bank.group(3)) + 50 * scale
    first_row = re.search(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", floorplan, re.M)
    cases = [
        ("orientation", "placed", r"(u_sram_a\.u_macro \S+ \+ (?:FIXED|PLACED|COVER) \(\s*-?\d+\s+-?\d+\s*\)) N",
         r"\1 FS"),
        ("keepouts", "placed", r"^(\s*-\s+(?!\S*u_macro)\S+\s+sg13g2_\S+\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)",
         r"\g<1>( %d %d )" % (inside_x, inside_y)),
        ("pins", "placed", r"(-\s+spec_data\[0\][^;]*?\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+",
         r"\g<1> %d" % int(read_def(placed_path, masters["SITES"])["die"][2] * scale)),
        ("layers", "placed", r"(-\s+det_valid[^;]*?\+\s+LAYER\s+)\S+", r"\1TopMetal2"),
        ("chains", "placed", r"\(\s*(\S+)\s+SCD\s*\)", r"( \1 SCD_CUT )"),
        ("utilization", "floorplan", r"^(ROW\s+\S+\s+\S+\s+)(-?\d+)(\s+)(-?\d+)",
         r"\g<1>%d\g<3>%d" % (int(first_row.group(1)), int(first_row.group(2)) - 400 * scale)),
    ]
    scratch = tempfile.mkdtemp(prefix="floorplan_check_", dir=os.path.dirname(os.path.abspath(placed_path)))
    missed = 0
    try:
        for rule, which, pattern, replacement in cases:
            bad_placed = os.path.join(scratch, "placed.def")
            bad_floorplan = os.path.join(scratch, "floorplan.def")
            with open(bad_placed, "w") as target:
                target.write(alter(placed, pattern, replacement) if which == "placed" else placed)
            with open(bad_floorplan, "w") as target:
                target.write(alter(floorplan, pattern, replacement) if which == "floorplan" else floorplan)
            failures = run_checks(bad_floorplan, bad_placed, settings, masters, layers)
            caught = any(failure[0] == rule for failure in failures)
            print("self-test %-12s %s" % (rule, "caught" if caught else "MISSED"))
            missed += not caught
    finally:
        shutil.rmtree(scratch)
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement, chains stitched")
    parser.add_argument("--settings", default=SETTINGS, help="the flow's settings")
    parser.add_argument("--self-test", action="store_true",
                        help="alter copies of the DEFs and expect every rule to fail on them")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters, layers = read_lef(settings["lef_files"].split())
        if arguments.self_test:
            missed = self_test(arguments.floorplan, arguments.placed, settings, masters, layers)
            print("FLOORPLAN SELF-TEST %s" % ("PASS" if missed == 0 else "FAIL"))
            return 1 if missed else 0
        failures = run_checks(arguments.floorplan, arguments.placed, settings, masters, layers)
    except (OSError, subprocess.SubprocessError, RuntimeError, KeyError, ValueError, AttributeError) as error:
        print("FLOORPLAN CHECK FAIL: cannot run: %s" % error)
        return 1

    for rule, message in failures:
        print("FAIL %s: %s" % (rule, message))
    print("FLOORPLAN CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
