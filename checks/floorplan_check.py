#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py  Floorplan, pin, layer and scan chain rules
# ============================================================================
"""Hold the floorplan and placed DEFs to the floorplan and scan targets."""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(PROJECT_ROOT, "flow", "settings.tcl")

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
CHAIN_COUNT = 9
BANK_COUNT = 16
BANK_NAME = re.compile(r"gen_bank\\?\[(\d+)\\?\]\.u_bank_pair\.u_sram_([ab])\b")
ORIENTATIONS = {"R0": "N", "MX": "FS"}
CAPTURE_NAME = re.compile(r"gen_bank\\?\[(\d+)\\?\]\.u_bank_pair\.capture_([ab])\\?\[(\d+)\\?\](?:\$\S*)?")
CAPTURE_BITS = 32
CAPTURE_REACH = 50.0
FILLER = re.compile(r"sg13g2_(fill|decap)")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_PORTS = ("clk_core", "clk_cfg")
SPARE_NAME = re.compile(r"(\d+)_(\w+)_(\d+)")


# ----------------------------------------------------------------------------
# Settings and LEF
# ----------------------------------------------------------------------------

class SettingsError(RuntimeError, subprocess.SubprocessError):
    """Settings that do not evaluate. The checks that read them catch one base or the other."""


def read_settings(path):
    """Evaluate the flow's settings in Tcl and return the variables."""
    names = ["lef_files", "bank_master", "bank_rows", "core_utilization", "core_utilization_ceiling",
             "core_aspect",
             "macro_halo", "bank_column_gaps", "bank_row_gaps", "west_column",
             "top_signal_layer", "signal_layers", "scan_core_chains", "tie_cells",
             "antenna_cell", "spare_prefix", "spare_cells", "spare_tie_cell", "spare_tie_fanout",
             "spare_clock_gate", "spare_clock_port", "spare_reach"]
    # tclsh goes on after an error in a script read from its input, so every
    # command stands in one catch that exits with the message
    script = "if {[catch {\nsource {%s}\n" % path
    for name in names:
        script += "puts \"%s=[string map {\\n { }} [set %s]]\"\n" % (name, name)
    script += "} message]} {\nputs stderr $message\nexit 1\n}\n"
    # A derivative's settings file may be named from the caller's folder
    environment = dict(os.environ)
    if environment.get("FLOW_VARIANT_SETTINGS"):
        environment["FLOW_VARIANT_SETTINGS"] = os.path.abspath(environment["FLOW_VARIANT_SETTINGS"])
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            timeout=60, env=environment)
    if result.returncode != 0:
        raise SettingsError("settings: %s" % result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value
    return values


def read_lef(paths):
    """Sizes, classes, pins and signal pin boxes of masters, site heights and the routing layer order."""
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
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = []
            pin_boxes = {}
            directions = {"INPUT": [], "OUTPUT": []}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                supply = re.search(r"USE\s+(POWER|GROUND)", pin.group(2))
                if direction and direction.group(1) in directions and not supply:
                    directions[direction.group(1)].append(pin.group(1))
                if "USE SIGNAL" not in pin.group(2):
                    continue
                rects = [tuple(float(value) for value in rect.groups())
                         for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                                                 pin.group(2))]
                pins += rects
                if rects:
                    pin_boxes[pin.group(1)] = (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                                               max(rect[2] for rect in rects), max(rect[3] for rect in rects))
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "pin_boxes": pin_boxes,
                "inputs": directions["INPUT"],
                "outputs": directions["OUTPUT"],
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
        return parse_def(source.read(), sites, path)


def parse_def(text, sites, path):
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
            "status": place.group(1) if place else None,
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
    net_of = {}
    net_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        name = statement.split()[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = terminals
        for terminal in terminals:
            net_of[terminal] = name
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            net_layers.add(match.group(1))
    design["nets"] = nets
    design["net_of"] = net_of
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


def placed_box(component, master, box):
    """Where a box of the master, such as a pin, lies once the instance is placed."""
    width, height = master["width"], master["height"]
    transform = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[component["orient"]]
    corners = [transform(box[0], box[1]), transform(box[2], box[3])]
    return (component["x"] + min(corner[0] for corner in corners),
            component["y"] + min(corner[1] for corner in corners),
            component["x"] + max(corner[0] for corner in corners),
            component["y"] + max(corner[1] for corner in corners))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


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
    ceiling = float(settings["core_utilization_ceiling"])
    aspect = (x1 - x0) / (y1 - y0)
    aspect_target = float(settings["core_aspect"])
    print("utilization %.4f (target %.2f, ceiling %.4f), core %.2f x %.2f um, aspect %.4f (target %.2f)"
          % (utilization, target, ceiling, x1 - x0, y1 - y0, aspect, aspect_target))
    if utilization > ceiling or utilization < target - UTILIZATION_TOLERANCE:
        failures.append(("utilization", "%.4f is outside %.2f - %.2f to %.4f"
                         % (utilization, target, UTILIZATION_TOLERANCE, ceiling)))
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


def bank_label(key):
    return "%s%d" % (key[0].upper(), key[1])


def find_banks(design, bank_master, failures):
    """Banks by set letter and index, found by name."""
    banks = {}
    for name, component in design["components"].items():
        if component["master"] != bank_master:
            continue
        match = BANK_NAME.search(name)
        if not match:
            failures.append(("banks", "%s is not named as a bank" % name))
            continue
        banks[(match.group(2), int(match.group(1)))] = component
    return banks


def check_banks(design, settings, masters, failures):
    bank_master = settings["bank_master"]
    master = masters[bank_master]
    rows = [entry.split() for entry in re.findall(r"\{([^{}]*)\}", settings["bank_rows"])]
    column_gaps = [float(value) for value in settings["bank_column_gaps"].split()]
    row_gaps = [float(value) for value in settings["bank_row_gaps"].split()]
    columns = len(column_gaps)
    banks = find_banks(design, bank_master, failures)
    others = sorted({component["master"] for component in design["components"].values()
                     if masters[component["master"]]["class"] == "BLOCK" and component["master"] != bank_master})
    if others:
        failures.append(("banks", "macros of %s stand beside the banks of %s" % (" ".join(others), bank_master)))
    if len(banks) != BANK_COUNT:
        failures.append(("banks", "%d banks found, %d expected" % (len(banks), BANK_COUNT)))
        return
    unplaced = sorted(bank_label(key) for key, component in banks.items() if component["x"] is None)
    if unplaced:
        failures.append(("banks", "%s not placed" % " ".join(unplaced)))
        return

    # Banks that the row plan leaves out
    planned = {(entry[0], int(entry[1]) + column) for entry in rows for column in range(columns)}
    if len(rows) != len(row_gaps) or len(rows) * columns != BANK_COUNT or planned != set(banks):
        failures.append(("rows", "%d bank rows with %d row gaps and %d columns do not hold the %d banks"
                         % (len(rows), len(row_gaps), columns, BANK_COUNT)))
        return

    # Banks turned by 90 degrees lose the grid, whatever the plan says
    for key, component in sorted(banks.items()):
        if component["orient"] not in ORIENTATIONS.values():
            failures.append(("rotation", "%s is placed %s, only N and FS are allowed"
                             % (bank_label(key), component["orient"])))

    row_boxes = []
    facing = []
    for row, (row_set, first, orientation) in enumerate(rows):
        first = int(first)
        if orientation not in ORIENTATIONS:
            failures.append(("rotation", "row %d is planned in %s, only R0 and MX are allowed"
                             % (row + 1, orientation)))
        members = [banks[(row_set, first + column)] for column in range(columns)]
        boxes = [component_box(member, master) for member in members]
        for column, member in enumerate(members):
            label = bank_label((row_set, first + column))
            planned_orient = ORIENTATIONS.get(orientation, orientation)
            if member["orient"] != planned_orient:
                failures.append(("orientation", "%s is %s, planned %s" % (label, member["orient"], planned_orient)))
            if abs(member["y"] - members[0]["y"]) > 1e-3:
                failures.append(("rows", "%s is off row %d" % (label, row + 1)))
            if abs(member["x"] - banks[(rows[0][0], int(rows[0][1]) + column)]["x"]) > 1e-3:
                failures.append(("rows", "%s is off column %d" % (label, column + 1)))
        for column in range(columns - 1):
            gap = boxes[column + 1][0] - boxes[column][2]
            planned = column_gaps[column]
            if gap < 0 or abs(gap - planned) > 1.0:
                failures.append(("rows", "row %d gap after column %d is %.2f um, planned %.1f"
                                 % (row + 1, column + 1, gap, planned)))
        row_boxes.append((boxes[0][0], min(box[1] for box in boxes),
                          boxes[-1][2], max(box[3] for box in boxes)))
        facing.append({"R0": "south", "MX": "north"}.get(orientation))
        if row == 0:
            first_gaps = [boxes[column + 1][0] - boxes[column][2] for column in range(columns - 1)]
    print("banks %d of %s in %d rows of %d, column gaps %s um"
          % (len(banks), bank_master, len(rows), columns, " ".join("%.2f" % gap for gap in first_gaps)))

    x0, y0, x1, y1 = core_box(design)
    row_height = design["rows"][0][4] - design["rows"][0][2]
    if y1 - row_boxes[0][3] > row_height:
        failures.append(("rows", "bank row 1 is %.2f um below the north edge" % (y1 - row_boxes[0][3])))
    west = row_boxes[0][0] - x0
    if abs(west - float(settings["west_column"])) > 1.0:
        failures.append(("rows", "west column is %.2f um" % west))

    # A channel lies between a row facing south and the row below facing
    # north, and rows back to back stand a tier gap apart
    channels = [row for row in range(len(rows) - 1) if facing[row] == "south" and facing[row + 1] == "north"]
    tiers = [row for row in range(len(rows) - 1) if row not in channels]
    for row in range(len(rows) - 1):
        if row in channels:
            name = "channel %d" % (channels.index(row) + 1)
        else:
            name = "tier gap %d" % (tiers.index(row) + 1) if len(tiers) > 1 else "tier gap"
        gap = row_boxes[row][1] - row_boxes[row + 1][3]
        if gap < 0 or abs(gap - row_gaps[row]) > row_height:
            failures.append(("rows", "%s is %.2f um, planned %.1f" % (name, gap, row_gaps[row])))
        print("%s %.2f um" % (name, gap))

    # Pins face the channel of their row pair
    for row, (row_set, first, _) in enumerate(rows):
        if row not in channels and row - 1 not in channels:
            failures.append(("orientation", "row %d faces %s, where no channel lies" % (row + 1, facing[row])))
        for column in range(columns):
            key = (row_set, int(first) + column)
            side = pin_side(master, banks[key]["orient"])
            if side != facing[row]:
                failures.append(("orientation", "%s pins face %s, the channel of row %d lies %s"
                                 % (bank_label(key), side, row + 1, facing[row])))


def check_captures(design, settings, masters, failures):
    """Each capture flop against the farther of the DOUT pins that it selects between."""
    bank_master = settings["bank_master"]
    master = masters[bank_master]
    measured = capture_distances(design, master, find_banks(design, bank_master, []), masters, failures)
    if not measured:
        failures.append(("captures", "no capture flop measured"))
        return
    worst, worst_flop = max(measured)[:2]
    beyond = [name for distance, name, _, _ in measured if distance > CAPTURE_REACH]
    print("capture flops %d, DOUT pins per flop %d, worst %.1f um at %s (limit %.1f um), %d beyond"
          % (len(measured), len(measured[0][3]), worst, worst_flop, CAPTURE_REACH, len(beyond)))
    if beyond:
        failures.append(("captures", "%d capture flops stand beyond %.1f um of a DOUT pin they take, worst %.1f um at %s"
                         % (len(beyond), CAPTURE_REACH, worst, worst_flop)))


def capture_distances(design, master, banks, masters, failures):
    """Distance, name, centre and pin centres of every placed capture flop."""
    dout = sorted(int(match.group(1)) for match in
                  (re.fullmatch(r"A_DOUT\[(\d+)\]", pin) for pin in master["pin_boxes"]) if match)
    if not dout or len(dout) % CAPTURE_BITS or dout != list(range(len(dout))):
        failures.append(("captures", "%d A_DOUT pins in the bank's LEF, not a multiple of %d"
                         % (len(dout), CAPTURE_BITS)))
        return []
    pins_each = len(dout) // CAPTURE_BITS

    flops = {}
    for name, component in design["components"].items():
        match = CAPTURE_NAME.fullmatch(name)
        if match and "CLK" in masters[component["master"]]["inputs"]:
            flops.setdefault((match.group(2), int(match.group(1))), {})[int(match.group(3))] = name
    for key in sorted(set(flops) - set(banks)):
        failures.append(("captures", "capture flops of %s, which has no bank" % bank_label(key)))

    measured = []
    for key, bank in sorted(banks.items()):
        found = flops.get(key, {})
        if sorted(found) != list(range(CAPTURE_BITS)):
            failures.append(("captures", "%s has capture flops %d, bits %s, %d expected"
                             % (bank_label(key), len(found), ",".join(str(bit) for bit in sorted(found)) or "none",
                                CAPTURE_BITS)))
        for bit, name in sorted(found.items()):
            component = design["components"][name]
            if component["x"] is None or bank["x"] is None:
                failures.append(("captures", "%s or its bank is not placed" % name))
                continue
            x, y = centre(component_box(component, masters[component["master"]]))
            pins = [centre(placed_box(bank, master, master["pin_boxes"]["A_DOUT[%d]" % (pins_each * bit + index)]))
                    for index in range(pins_each)]
            distance = max(abs(x - pin_x) + abs(y - pin_y) for pin_x, pin_y in pins)
            measured.append((distance, name, (x, y), pins))
    return measured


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
    if not any(pin["use"] not in ("POWER", "GROUND") for pin in design["pins"].values()):
        failures.append(("pins", "no signal pin in %s" % design["path"]))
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


def next_link(design, net, scan_flops, chain, chain_nets):
    """Next scan flop or the chain's output, through buffers and inverters."""
    net_of = design["net_of"]
    queue = [net]
    visited = set()
    while queue:
        net = queue.pop(0)
        if net is None or net in visited or len(visited) > 5000:
            continue
        visited.add(net)
        chain_nets.add(net)
        terminals = design["nets"][net]
        if ("PIN", "scan_out[%d]" % chain) in terminals:
            return "OUT"
        for instance, pin in terminals:
            if pin == "SCD" and instance in scan_flops:
                return instance
        for instance, pin in terminals:
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "A" and BUFFER.match(master):
                queue.append(net_of.get((instance, "X")) or net_of.get((instance, "Y")))
    return None


def check_chains(design, settings, failures):
    net_of = design["net_of"]
    prefix = settings["spare_prefix"]
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("sg13g2_sdf") and not name.startswith(prefix)}
    seen = set()
    chain_nets = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        link = next_link(design, net, scan_flops, chain, chain_nets)
        while link not in (None, "OUT") and link not in seen:
            seen.add(link)
            length += 1
            link = next_link(design, net_of.get((link, "Q")), scan_flops, chain, chain_nets)
        lengths.append(length)
        if link != "OUT":
            failures.append(("chains", "chain %d breaks after %d flops" % (chain, length)))
    print("chain lengths %s, scan flops %d" % (" ".join(str(value) for value in lengths), len(scan_flops)))
    if len(seen) != len(scan_flops):
        missing = sorted(scan_flops - seen)
        failures.append(("chains", "%d of %d scan flops are on a chain, %s is not"
                         % (len(seen), len(scan_flops), missing[0])))

    core = lengths[:int(settings["scan_core_chains"])]
    if core and max(core) - min(core) > max(1, 0.02 * max(core)):
        failures.append(("chains", "core chains range from %d to %d flops" % (min(core), max(core))))

    spares = sorted({instance for net in chain_nets for instance, _ in design["nets"][net]
                     if instance.startswith(prefix)})
    if spares:
        failures.append(("spare_scan", "%d spare cells on a chain, such as %s" % (len(spares), spares[0])))


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def spare_plan(settings, masters):
    """Masters and counts of one group, and its number of ties."""
    words = settings["spare_cells"].split()
    plan = Counter({master: int(count) for master, count in zip(words[::2], words[1::2])})
    inputs = sum(count * len(tied_pins(settings, masters, master)) for master, count in plan.items())
    return plan, math.ceil(inputs / int(settings["spare_tie_fanout"]))


def tied_pins(settings, masters, master):
    """Inputs of a spare master that its group's ties hold, every one but the clock gate's clock."""
    gate_master, gate_clock = settings["spare_clock_gate"].split()
    return [pin for pin in masters[master]["inputs"] if master != gate_master or pin != gate_clock]


def spare_groups(design, settings, masters, failures):
    """Spare cells and ties of each group, found by name."""
    prefix = settings["spare_prefix"]
    tie_master = settings["spare_tie_cell"].split()[0]
    plan, _ = spare_plan(settings, masters)
    short_names = {re.sub(r"^sg13g2_", "", master): master for master in plan}
    groups = {}
    for name, component in design["components"].items():
        if not name.startswith(prefix):
            continue
        match = SPARE_NAME.fullmatch(name[len(prefix):])
        if match is None:
            failures.append(("spare_count", "%s is not named as a spare cell or tie" % name))
            continue
        kind = match.group(2)
        expected = tie_master if kind == "tie" else short_names.get(kind)
        if component["master"] != expected:
            failures.append(("spare_count", "%s is a %s" % (name, component["master"])))
            continue
        group = groups.setdefault(int(match.group(1)), {"cells": [], "ties": []})
        group["ties" if kind == "tie" else "cells"].append(name)
    return groups


def cell_area(design, masters, names):
    total = 0.0
    for name in names:
        master = masters[design["components"][name]["master"]]
        total += master["width"] * master["height"]
    return total


def check_spare_count(design, settings, masters, groups, failures):
    plan, tie_count = spare_plan(settings, masters)
    if not groups:
        failures.append(("spare_count", "no spare group"))
    for index, group in sorted(groups.items()):
        found = Counter(design["components"][name]["master"] for name in group["cells"])
        if found != plan:
            failures.append(("spare_count", "group %d lacks %s and has extra %s"
                             % (index, dict(plan - found) or "nothing", dict(found - plan) or "nothing")))
        if len(group["ties"]) != tie_count:
            failures.append(("spare_count", "group %d has %d ties, %d planned"
                             % (index, len(group["ties"]), tie_count)))

    spares = [name for group in groups.values() for name in group["cells"]]
    ties = [name for group in groups.values() for name in group["ties"]]
    loose = sorted(name for name in spares + ties if design["components"][name]["status"] != "FIXED")
    if loose:
        failures.append(("spare_fixed", "%d spare cells and ties are not fixed, such as %s" % (len(loose), loose[0])))

    standard = [name for name, component in design["components"].items()
                if component["x"] is not None and masters[component["master"]]["class"] == "CORE"
                and not FILLER.match(component["master"])]
    spare_area = cell_area(design, masters, spares + ties)
    standard_area = cell_area(design, masters, standard)
    print("spare groups %d, spare cells %d, ties %d, area %.0f um2, %.2f%% of %.0f um2 standard-cell area"
          " (placed cells other than fillers, spares and ties included)"
          % (len(groups), len(spares), len(ties), spare_area, 100 * spare_area / max(standard_area, 1e-9),
             standard_area))


def logic_cells(design, settings, masters):
    """Centres of placed standard cells other than fillers, ties, diodes and spares."""
    words = settings["tie_cells"].split()
    others = set(words[1::3]) | {settings["antenna_cell"]}
    prefix = settings["spare_prefix"]
    cells = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or FILLER.match(component["master"]) or component["master"] in others \
                or name.startswith(prefix):
            continue
        if component["x"] is None:
            cells.append((name, None, None))
            continue
        box = component_box(component, master)
        cells.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return cells


def group_centres(design, masters, groups):
    """Centre of the bounding box of each group's placed cells and ties."""
    centres = {}
    for index, group in groups.items():
        boxes = [component_box(design["components"][name], masters[design["components"][name]["master"]])
                 for name in group["cells"] + group["ties"] if design["components"][name]["x"] is not None]
        if boxes:
            centres[index] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return centres


def check_spare_reach(design, settings, masters, groups, failures):
    reach = float(settings["spare_reach"])
    cells = logic_cells(design, settings, masters)
    by_group = group_centres(design, masters, groups)
    centres = list(by_group.values())
    if not centres or not cells:
        failures.append(("spare_reach", "%d placed groups and %d logic cells to judge" % (len(centres), len(cells))))
        return
    unplaced = [name for name, x, _ in cells if x is None]
    if unplaced:
        failures.append(("spare_reach", "%d logic cells are not placed, such as %s" % (len(unplaced), unplaced[0])))
    worst, worst_cell, beyond = -1.0, None, 0
    for name, x, y in cells:
        if x is None:
            continue
        distance = min(abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres)
        beyond += distance > reach
        if distance > worst:
            worst, worst_cell = distance, name
    print("spare reach worst %.1f um at %s (limit %.1f um), %d logic cells, %d groups"
          % (worst, worst_cell, reach, len(cells), len(centres)))
    if beyond:
        failures.append(("spare_reach", "%d logic cells beyond %.1f um of every group, worst %.1f um at %s"
                         % (beyond, reach, worst, worst_cell)))

    # Groups that no logic cell needs, a figure and no rule
    placed = [(x, y) for _, x, y in cells if x is not None]
    idle = [(index, centre) for index, centre in sorted(by_group.items())
            if not any(abs(x - centre[0]) + abs(y - centre[1]) <= reach for x, y in placed)]
    print("spare groups with no logic cell within %.1f um: %d" % (reach, len(idle)))
    for index, (x, y) in idle:
        print("  group %d at (%.1f, %.1f) um" % (index, x, y))


def clock_nets(design, masters, failures):
    """Nets reached from the clock ports through buffers, inverters and clock gates."""
    # Traced rather than read from USE CLOCK, which the placed DEF carries on no net
    queue = []
    for port in CLOCK_PORTS:
        if ("PIN", port) not in design["net_of"]:
            failures.append(("spare_clock", "port %s is on no net" % port))
        queue.append(design["net_of"].get(("PIN", port)))
    nets = set()
    while queue:
        net = queue.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for instance, pin in design["nets"][net]:
            master = design["components"].get(instance, {}).get("master", "")
            if (pin == "A" and BUFFER.match(master)) or (pin == "CLK" and CLOCK_GATE.match(master)):
                queue.extend(design["net_of"].get((instance, output)) for output in masters[master]["outputs"])
    return nets


def tree_nets(design, masters, port):
    """Nets of one clock port's own tree, through buffers and inverters but not through clock gates."""
    queue = [design["net_of"].get(("PIN", port))]
    nets = set()
    while queue:
        net = queue.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for instance, pin in design["nets"][net]:
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "A" and BUFFER.match(master):
                queue.extend(design["net_of"].get((instance, output)) for output in masters[master]["outputs"])
    return nets


def net_driver(design, masters, net):
    """Master of the cell that drives a net, or None for a port or no driver."""
    for instance, pin in design["nets"].get(net, []):
        master = design["components"].get(instance, {}).get("master")
        if master and pin in masters[master]["outputs"]:
            return master
    return None


def check_spare_pins(design, settings, masters, groups, failures):
    tie_pin = settings["spare_tie_cell"].split()[1]
    fanout = int(settings["spare_tie_fanout"])
    gate_master, gate_clock = settings["spare_clock_gate"].split()
    clock_port = settings["spare_clock_port"]
    net_of = design["net_of"]
    clocks = clock_nets(design, masters, failures)
    tree = tree_nets(design, masters, clock_port)
    root = net_of.get(("PIN", clock_port))
    # Before the tree is built the port's own net is the whole tree
    built = len(tree) > 1
    untied, crowded, driving, clocked, off_tree = [], [], [], [], []
    inputs = 0
    gates = 0
    for index, group in sorted(groups.items()):
        members = set(group["cells"])
        tie_nets = {net_of[(tie, tie_pin)]: tie for tie in group["ties"] if (tie, tie_pin) in net_of}
        for net, tie in sorted(tie_nets.items()):
            loads = [terminal for terminal in design["nets"][net] if terminal != (tie, tie_pin)]
            outside = [terminal for terminal in loads if terminal[0] not in members]
            if outside or len(loads) > fanout:
                crowded.append("%s (%d loads, %d outside group %d)" % (net, len(loads), len(outside), index))
        for name in group["cells"] + group["ties"]:
            master_name = design["components"][name]["master"]
            master = masters[master_name]
            if master_name == gate_master:
                gates += 1
                net = net_of.get((name, gate_clock))
                driver = net_driver(design, masters, net)
                on_tree = net in tree and (driver is not None and BUFFER.match(driver) if built else net == root)
                if not on_tree:
                    off_tree.append("%s/%s on %s, driven by %s" % (name, gate_clock, net, driver or "no cell"))
            tied = tied_pins(settings, masters, master_name) if name in members else master["inputs"]
            for pin in tied + master["outputs"]:
                if net_of.get((name, pin)) in clocks:
                    clocked.append("%s/%s" % (name, pin))
            if name in members:
                inputs += len(tied)
                untied += ["%s/%s" % (name, pin) for pin in tied if net_of.get((name, pin)) not in tie_nets]
                driving += ["%s/%s" % (name, pin) for pin in master["outputs"] if (name, pin) in net_of]
    print("spare inputs tied %d, %d not on a tie net of their group, outputs on a net %d, pins on %d clock nets %d"
          % (inputs, len(untied), len(driving), len(clocks), len(clocked)))
    print("spare clock gates %d, %d of them off the %s tree (%s)"
          % (gates, len(off_tree), clock_port, "built, %d nets" % len(tree) if built else "not built"))
    if untied:
        failures.append(("spare_tied", "%d spare inputs are not on a tie net of their group, such as %s"
                         % (len(untied), untied[0])))
    if crowded:
        failures.append(("spare_tied", "%d tie nets have loads outside their group or beyond %d, such as %s"
                         % (len(crowded), fanout, crowded[0])))
    if driving:
        failures.append(("spare_open", "%d spare outputs are on a net, such as %s" % (len(driving), driving[0])))
    if clocked:
        failures.append(("spare_clock", "%d spare pins are on a clock net, such as %s" % (len(clocked), clocked[0])))
    if gates < len(groups):
        failures.append(("spare_gate", "%d spare clock gates in %d groups" % (gates, len(groups))))
    if off_tree:
        failures.append(("spare_gate", "%d spare clock gates are off the %s tree, such as %s"
                         % (len(off_tree), clock_port, off_tree[0])))


def check_spare_kept(design, reference, settings, failures):
    prefix = settings["spare_prefix"]

    def spares(layout):
        return {name: (component["master"], component["x"], component["y"], component["orient"])
                for name, component in layout["components"].items() if name.startswith(prefix)}

    now, before = spares(design), spares(reference)
    changed = sorted(name for name in set(now) | set(before) if now.get(name) != before.get(name))
    print("spare cells and ties %d, %d changed against %s" % (len(before), len(changed), reference["path"]))
    if not before:
        failures.append(("spare_kept", "%s holds no spare cell" % reference["path"]))
    if changed:
        failures.append(("spare_kept", "%d spare cells and ties differ, such as %s, %s then %s"
                         % (len(changed), changed[0], before.get(changed[0]), now.get(changed[0]))))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checks(floorplan, placed, settings, masters, layers, reference=None):
    failures = []
    unknown = sorted({component["master"] for design in (floorplan, placed)
                      for component in design["components"].values()} - set(masters))
    if unknown:
        failures.append(("lef", "%d masters have no LEF view in the settings' files, such as %s"
                         % (len(unknown), unknown[0])))
        return failures
    check_utilization(floorplan, settings, masters, failures)
    check_banks(placed, settings, masters, failures)
    check_captures(placed, settings, masters, failures)
    check_keepouts(placed, settings, masters, failures)
    check_pins(placed, settings, layers, failures)
    check_layers(placed, settings, layers, failures)
    check_chains(placed, settings, failures)
    groups = spare_groups(placed, settings, masters, failures)
    check_spare_count(placed, settings, masters, groups, failures)
    check_spare_reach(placed, settings, masters, groups, failures)
    check_spare_pins(placed, settings, masters, groups, failures)
    if reference is not None:
        check_spare_kept(placed, reference, settings, failures)
    return failures


def alter(text, pattern, replacement, count=1):
    changed, found = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if found == 0:
        raise RuntimeError("self-test: nothing to alter for %r" % pattern)
    return changed


def in_section(section, damage):
    """Damage that applies to one DEF section alone."""
    def apply(text):
        match = re.search(r"^%s \d+ ;.*?^END %s" % (section, section), text, re.M | re.S)
        if match is None:
            raise RuntimeError("self-test: no %s section" % section)
        return text[:match.start()] + damage(match.group(0)) + text[match.end():]
    return apply


def terminal(instance, pin):
    return r"\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin))


def connect(text, instance, pin, net):
    return alter(text, r"^(\s*-\s+%s\s)" % re.escape(net),
                 lambda match: "%s( %s %s ) " % (match.group(1), instance, pin))


def move_components(names, dx, dy):
    """Damage that moves the named components by dx, dy database units."""
    pattern = r"^(\s*-\s+(?:%s)\s+\S+\s+\+\s+\w+\s+\(\s*)(-?\d+)(\s+)(-?\d+)" \
        % "|".join(re.escape(name) for name in names)

    def shift(match):
        return "%s%d%s%d" % (match.group(1), int(match.group(2)) + dx, match.group(3), int(match.group(4)) + dy)

    return in_section("COMPONENTS", lambda text: alter(text, pattern, shift, count=0))


def reach_case(design, settings, masters, groups):
    """Cells of the group that the logic cell with the farthest second group depends on."""
    centres = group_centres(design, masters, groups)
    worst, needed = -1.0, None
    for _, x, y in logic_cells(design, settings, masters):
        if x is None:
            continue
        distances = sorted((abs(x - centre_x) + abs(y - centre_y), index)
                           for index, (centre_x, centre_y) in centres.items())
        second = distances[1][0] if len(distances) > 1 else math.inf
        if second > worst:
            worst, needed = second, distances[0][1]
    return groups[needed]["cells"] + groups[needed]["ties"]


def drop_rows(text, floorplan, settings, masters, scale):
    """Drop the lowest rows until the floorplan's utilization just passes its ceiling."""
    x0, y0, x1, y1 = core_box(floorplan)
    area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
               for component in floorplan["components"].values())
    height = area / (float(settings["core_utilization_ceiling"]) + 0.0002) / (x1 - x0)
    rows = sorted({row[2] for row in floorplan["rows"]})
    cut = next(y for y in rows if y1 - y <= height)
    pattern = re.compile(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)[^;]*;\n", re.M)
    return pattern.sub(lambda match: "" if int(match.group(1)) < round(cut * scale) else match.group(0), text)


def self_test(floorplan_path, placed_path, settings, masters, layers, reference=None):
    """Alter copies of the DEFs and expect each rule to catch its fault."""
    with open(placed_path) as source:
        placed_text = source.read()
    with open(floorplan_path) as source:
        floorplan_text = source.read()
    placed = parse_def(placed_text, masters["SITES"], placed_path)
    floorplan = parse_def(floorplan_text, masters["SITES"], floorplan_path)
    scale = int(placed["units"])
    prefix = settings["spare_prefix"]
    bank = re.search(r"^\s*-\s+(\S*u_sram_a\.u_macro)\s+\S+\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", placed_text, re.M)
    inside_x = int(bank.group(2)) + 50 * scale
    inside_y = int(bank.group(3)) + 50 * scale
    first_row = re.search(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", floorplan_text, re.M)

    # Spare cells to damage: a flop, the clock gate and a logic gate of the
    # first group
    groups = spare_groups(placed, settings, masters, [])
    if not groups:
        raise RuntimeError("self-test: %s holds no spare group" % placed_path)
    first_group = groups[min(groups)]
    cells = sorted(first_group["cells"])
    clock_gate_master, clock_gate_pin = settings["spare_clock_gate"].split()
    flop = next(name for name in cells
                if {"CLK", "SCD"} <= set(masters[placed["components"][name]["master"]]["inputs"]))
    clock_gate = next(name for name in cells if placed["components"][name]["master"] == clock_gate_master)
    gate = next(name for name in cells if name not in (flop, clock_gate))
    gate_master = masters[placed["components"][gate]["master"]]
    tie_net = placed["net_of"][(first_group["ties"][0], settings["spare_tie_cell"].split()[1])]
    clock_net = placed["net_of"][("PIN", CLOCK_PORTS[0])]
    other_net = next(net for net in placed["nets"] if not net.startswith(prefix) and net != clock_net)
    spare_lines = r"^\s*-\s+%s\S+\s+[^;]*;\n" % re.escape(prefix)

    # Banks of the last row and the last column, and the capture flop
    # nearest its pins
    bank_master = settings["bank_master"]
    bank_names = {}
    for name, component in placed["components"].items():
        match = BANK_NAME.search(name)
        if component["master"] == bank_master and match:
            bank_names[(match.group(2), int(match.group(1)))] = name
    rows = [entry.split() for entry in re.findall(r"\{([^{}]*)\}", settings["bank_rows"])]
    columns = len(settings["bank_column_gaps"].split())
    last_row = [bank_names[(rows[-1][0], int(rows[-1][1]) + column)] for column in range(columns)]
    last_column = [bank_names[(row_set, int(first) + columns - 1)] for row_set, first, _ in rows]
    measured = capture_distances(placed, masters[bank_master],
                                 {key: placed["components"][name] for key, name in bank_names.items()}, masters, [])
    if not measured:
        raise RuntimeError("self-test: %s holds no capture flop" % placed_path)
    _, capture, (_, capture_y), capture_pins = min(measured)
    capture_step = (60 if capture_y >= capture_pins[0][1] else -60) * scale
    x0, _, x1, _ = core_box(floorplan)
    extra_row = "ROW ROW_WIDE %s %d %d N DO 1 BY 1 STEP %d 0 ;\n" \
        % (floorplan["rows"][0][0], round((x1 + 0.05 * (x1 - x0)) * scale), round(floorplan["rows"][0][2] * scale),
           scale)

    def on_net(instance, pin, net):
        return lambda text: connect(alter(text, terminal(instance, pin), ""), instance, pin, net)

    def pattern(expression, replacement):
        return lambda text: alter(text, expression, replacement)

    cases = [
        ("orientation", "bank A0 turned", "placed",
         pattern(r"(u_sram_a\.u_macro \S+ \+ (?:FIXED|PLACED|COVER) \(\s*-?\d+\s+-?\d+\s*\)) N", r"\1 FS")),
        ("rotation", "bank A0 turned to R90", "placed",
         pattern(r"(u_sram_a\.u_macro \S+ \+ (?:FIXED|PLACED|COVER) \(\s*-?\d+\s+-?\d+\s*\)) N", r"\1 W")),
        ("banks", "bank B7 deleted", "placed",
         in_section("COMPONENTS", pattern(r"^\s*-\s+%s\s[^;]*;\n" % re.escape(bank_names[("b", 7)]), ""))),
        ("rows", "last bank row 20 um south", "placed", move_components(last_row, 0, -20 * scale)),
        ("rows", "last bank column 20 um east", "placed", move_components(last_column, 20 * scale, 0)),
        ("captures", "capture flop 60 um from its pins", "placed", move_components([capture], 0, capture_step)),
        ("keepouts", "cell inside a bank", "placed",
         pattern(r"^(\s*-\s+(?!\S*u_macro)\S+\s+sg13g2_\S+\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)",
                 r"\g<1>( %d %d )" % (inside_x, inside_y))),
        ("pins", "spectra pin on the east edge", "placed",
         pattern(r"(-\s+spec_data\[0\][^;]*?\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+",
                 r"\g<1> %d" % int(placed["die"][2] * scale))),
        ("layers", "pin on TopMetal2", "placed", pattern(r"(-\s+det_valid[^;]*?\+\s+LAYER\s+)\S+", r"\1TopMetal2")),
        ("chains", "scan input cut", "placed",
         pattern(r"\(\s*((?!%s)\S+)\s+SCD\s*\)" % re.escape(prefix), r"( \1 SCD_CUT )")),
        ("utilization", "core rows moved", "floorplan",
         pattern(r"^(ROW\s+\S+\s+\S+\s+)(-?\d+)(\s+)(-?\d+)",
                 r"\g<1>%d\g<3>%d" % (int(first_row.group(1)), int(first_row.group(2)) - 400 * scale))),
        ("utilization", "core just above the ceiling", "floorplan",
         lambda text: drop_rows(text, floorplan, settings, masters, scale)),
        ("aspect", "core 5% wider", "floorplan", pattern(r"^(ROW\s[^;]*;\n)", lambda match: match.group(1) + extra_row)),
        ("spare_count", "spare gate deleted", "placed",
         in_section("COMPONENTS", pattern(r"^\s*-\s+%s\s[^;]*;\n" % re.escape(gate), ""))),
        ("spare_count", "every spare group deleted", "placed",
         in_section("COMPONENTS", lambda text: alter(text, spare_lines, "", count=0))),
        ("spare_reach", "needed group 2 mm north", "placed",
         move_components(reach_case(placed, settings, masters, groups), 0, 2000 * scale)),
        ("spare_tied", "spare input on a logic net", "placed",
         in_section("NETS", on_net(gate, gate_master["inputs"][0], other_net))),
        ("spare_open", "spare output on a logic net", "placed",
         in_section("NETS", lambda text: connect(text, gate, gate_master["outputs"][0], other_net))),
        ("spare_clock", "spare flop clock on %s" % CLOCK_PORTS[0], "placed",
         in_section("NETS", on_net(flop, "CLK", clock_net))),
        ("spare_gate", "spare gate clock tied low", "placed",
         in_section("NETS", on_net(clock_gate, clock_gate_pin, tie_net))),
        ("spare_clock", "spare gate enable on the clock", "placed",
         in_section("NETS", on_net(clock_gate, "GATE", placed["net_of"][(clock_gate, clock_gate_pin)]))),
        ("spare_scan", "spare flop on a chain", "placed",
         in_section("NETS", lambda text: alter(alter(text, terminal(flop, "SCD"), ""),
                                               r"\(\s*(?!%s)\S+\s+SCD\s*\)" % re.escape(prefix),
                                               "( %s SCD )" % flop))),
        ("spare_fixed", "spare flop not fixed", "placed",
         in_section("COMPONENTS", pattern(r"^(\s*-\s+%s\s+\S+\s+\+\s+)FIXED" % re.escape(flop), r"\1PLACED"))),
    ]
    if reference is not None:
        cases.append(("spare_kept", "spare flop moved 10 um", "placed", move_components([flop], 10 * scale, 0)))
    if len(tree_nets(placed, masters, settings["spare_clock_port"])) > 1:
        cases.append(("spare_gate", "spare gate clock on the root net", "placed",
                      in_section("NETS", on_net(clock_gate, clock_gate_pin, clock_net))))

    # A rule that already fails on the undamaged layout must fail anew
    clean = run_checks(floorplan, placed, settings, masters, layers, reference)
    missed = 0
    for rule, label, which, damage in cases:
        bad_placed = parse_def(damage(placed_text), masters["SITES"], placed_path) if which == "placed" else placed
        bad_floorplan = parse_def(damage(floorplan_text), masters["SITES"], floorplan_path) \
            if which == "floorplan" else floorplan
        failures = run_checks(bad_floorplan, bad_placed, settings, masters, layers, reference)
        caught = any(failure[0] == rule and failure not in clean for failure in failures)
        print("self-test %-14s %-30s %s" % (rule, label, "caught" if caught else "MISSED"))
        missed += not caught
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement, chains stitched")
    parser.add_argument("--reference", help="earlier DEF of the same layout, whose spare cells must stand unchanged")
    parser.add_argument("--settings", default=SETTINGS, help="the flow's settings")
    parser.add_argument("--self-test", action="store_true",
                        help="alter copies of the DEFs and expect every rule to fail on them")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters, layers = read_lef(settings["lef_files"].split())
        reference = read_def(arguments.reference, masters["SITES"]) if arguments.reference else None
        if arguments.self_test:
            missed = self_test(arguments.floorplan, arguments.placed, settings, masters, layers, reference)
            print("FLOORPLAN SELF-TEST %s" % ("PASS" if missed == 0 else "FAIL"))
            return 1 if missed else 0
        floorplan = read_def(arguments.floorplan, masters["SITES"])
        placed = read_def(arguments.placed, masters["SITES"])
        failures = run_checks(floorplan, placed, settings, masters, layers, reference)
    except (OSError, subprocess.SubprocessError, RuntimeError, KeyError, ValueError, AttributeError,
            StopIteration) as error:
        print("FLOORPLAN CHECK FAIL: cannot run: %s" % error)
        return 1

    for rule, message in failures:
        print("FAIL %s: %s" % (rule, message))
    print("FLOORPLAN CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
