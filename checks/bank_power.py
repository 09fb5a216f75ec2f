#!/usr/bin/env python3
# ============================================================================
# bank_power.py  Bank macro power against counted accesses
# ============================================================================
"""Count each bank's reads, writes and pin toggles in sign-off's activity, price them with the
macro's Liberty energies, and compare the sum with sign-off's power of the same banks."""

import argparse
import csv
import glob
import json
import os
import re
import shutil
import sys

from common import verdict
from delay_power import CannotRun
from netlist import Netlist

BANKS = 16

# Every energy of both kit macros is a scalar. Apart from the clock's access states, only the data and
# address pins' energies depend on A_MEN, by less than 0.2% of a bank, so 2% leaves ample room.
TOLERANCE_PERCENT = 2.0

# The bench rounds the clock to a picosecond, 0.013% at 7.407 ns
CLOCK_TOLERANCE = 0.001
DUTY_TOLERANCE = 0.001

CLOCK_PORT = "clk_core"
CLOCK_PIN = "A_CLK"
CONTROL_PINS = ("A_MEN", "A_WEN", "A_REN")
DATA_PIN = "A_DIN"

# States of the bank clock's power groups as (A_MEN, A_WEN, A_REN)
WRITE = (1, 1, 0)
READ = (1, 0, 1)
IDLE = (1, 0, 0)
DESELECTED = (0, 0, 0)

# Accesses and A_DIN toggles per clock over all banks with frames back to back
PLAN = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": (8.0, 8.0, 256.0, "512 pins at 0.5 a clock"),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (4.0, 4.0, 128.0, "512 pins at 0.25 a clock"),
}

SI_PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name):
        values = self.attributes.get(name)
        return values[-1] if values else None


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    return LIBERTY_TOKEN.findall(text)


def strip_quotes(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    """The library group of a Liberty file, with groups, simple attributes and complex attributes."""
    with open(path) as source:
        tokens = liberty_tokens(source.read())
    position = 0

    def fail(message):
        raise CannotRun("%s: %s near token %d" % (path, message, position))

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def arguments():
        nonlocal position
        values = []
        words = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                values.append("".join(words))
                words = []
            elif tokens[position] != "\n":
                words.append(strip_quotes(tokens[position]))
            position += 1
        if position >= len(tokens):
            fail("unclosed parenthesis")
        position += 1
        if words or values:
            values.append("".join(words))
        return values

    def body(group):
        nonlocal position
        while True:
            skip_lines()
            if position >= len(tokens):
                fail("unclosed group %s" % group.kind)
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            if token in ("(", ")", "{", ":", ";", ","):
                fail("unexpected '%s'" % token)
            name = token
            position += 1
            skip_lines()
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                words = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    words.append(strip_quotes(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes.setdefault(name, []).append(" ".join(words))
            elif position < len(tokens) and tokens[position] == "(":
                values = arguments()
                skip_lines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(values)
            else:
                fail("attribute %s has no value" % name)

    skip_lines()
    if position >= len(tokens) or tokens[position] != "library":
        fail("no library group")
    position += 1
    names = arguments()
    skip_lines()
    if position >= len(tokens) or tokens[position] != "{":
        fail("library group has no body")
    position += 1
    return body(Group("library", names))


def unit_value(text, unit):
    """Size of a unit such as 1nW or 1V, in SI."""
    found = re.fullmatch(r"\s*([\d.eE+-]+)\s*\*?\s*([fpnumk]?)%s\s*" % unit, text or "")
    if not found:
        raise CannotRun("unit '%s' is not in %s" % (text, unit))
    return float(found.group(1)) * SI_PREFIX[found.group(2)]


def energy_unit(library, path):
    """Internal power is in capacitive_load_unit times voltage_unit squared, per toggle."""
    load = library.value("capacitive_load_unit")
    voltage = library.value("voltage_unit")
    if not isinstance(load, list) or len(load) != 2 or voltage is None:
        raise CannotRun("%s gives no capacitive_load_unit or voltage_unit" % path)
    found = re.fullmatch(r"([fpnumk]?)f", load[1].strip().lower())
    if not found:
        raise CannotRun("%s: capacitive_load_unit %s is not in farads" % (path, load[1]))
    farad = float(load[0]) * SI_PREFIX[found.group(1)]
    volt = unit_value(voltage, "V")
    unit = farad * volt * volt

    # The kit's header states the same unit in a comment, which must agree
    with open(path) as source:
        stated = re.search(r"internal_power\s+unit\s*:\s*\"([\d.eE+-]+)\s*\*\s*J/toggle", source.read())
    if stated and abs(float(stated.group(1)) - unit) > 1e-6 * unit:
        raise CannotRun("%s states internal power in %s J, its units give %g J" % (path, stated.group(1), unit))
    return unit


def scalar(group, path):
    values = group.value("values")
    numbers = [float(number) for value in (values or []) for number in re.split(r"[,\s]+", value) if number]
    if len(numbers) != 1:
        raise CannotRun("%s: a %s table is not a scalar, so its energy needs slews and loads" % (path, group.kind))
    return numbers[0]


def group_energy(group, path):
    """Energy per transition of one internal_power group, rise and fall averaged as the power engine does."""
    rise = group.find("rise_power")
    fall = group.find("fall_power")
    both = group.find("power")
    if both:
        return scalar(both[0], path)
    if not rise and not fall:
        raise CannotRun("%s: an internal_power group has no energy" % path)
    return ((scalar(rise[0], path) if rise else 0.0) + (scalar(fall[0], path) if fall else 0.0)) / 2.0


def pin_bits(name, width):
    """Bit names of a pin group name such as A_DIN[31:0], A_ADDR[3] or A_CLK."""
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if found:
        high, low = sorted((int(found.group(2)), int(found.group(3))), reverse=True)
        return ["%s[%d]" % (found.group(1), bit) for bit in range(low, high + 1)]
    if re.fullmatch(r"\w+\[\d+\]", name):
        return [name]
    if width:
        return ["%s[%d]" % (name, bit) for bit in range(width[0], width[1] + 1)]
    return [name]


class Macro:
    """Energies of one macro cell, by input bit: a list of (when, energy per transition) each."""

    def __init__(self, path):
        library = parse_liberty(path)
        self.path = path
        self.library = library.names[0] if library.names else ""
        self.energy_unit = energy_unit(library, path)
        leakage_unit = unit_value(library.value("leakage_power_unit"), "W")
        widths = {}
        for bus_type in library.find("type"):
            try:
                low, high = sorted((int(bus_type.value("bit_from")), int(bus_type.value("bit_to"))))
            except (TypeError, ValueError):
                raise CannotRun("%s: bus type %s has no bit range" % (path, bus_type.names))
            widths[bus_type.names[0]] = (low, high)

        cells = library.find("cell")
        if len(cells) != 1:
            raise CannotRun("%s holds %d cells, not one macro" % (path, len(cells)))
        cell = cells[0]
        self.cell = cell.names[0]
        if cell.find("leakage_power"):
            raise CannotRun("%s gives leakage by state, which this check does not weigh" % path)
        try:
            self.leakage_w = float(cell.value("cell_leakage_power")) * leakage_unit
        except (TypeError, ValueError):
            raise CannotRun("%s gives no cell_leakage_power" % path)

        self.inputs = {}
        self.directions = {}
        for outer in cell.find("pin") + cell.find("bus"):
            width = None
            if outer.kind == "bus":
                width = widths.get(outer.value("bus_type"))
                if width is None:
                    raise CannotRun("%s: bus %s has no known bus_type" % (path, outer.names))
            members = [outer] + (outer.find("pin") if outer.kind == "bus" else [])
            for member in members:
                direction = member.value("direction") or outer.value("direction")
                for name in member.names:
                    for bit in pin_bits(name, width if member is outer else None):
                        if direction:
                            self.directions[bit] = direction
                        for power in member.find("internal_power"):
                            self.inputs.setdefault(bit, []).append(
                                (parse_when(power.value("when"), path), group_energy(power, path)))

        for bit in list(self.inputs):
            if self.directions.get(bit) != "input":
                if any(energy for _, energy in self.inputs[bit]):
                    raise CannotRun("%s: output pin %s has an internal energy, which is not counted" % (path, bit))
                del self.inputs[bit]
        for name in (CLOCK_PIN,) + CONTROL_PINS:
            if name not in self.directions:
                raise CannotRun("%s: %s has no pin %s" % (path, self.cell, name))
        if not any(bit.startswith(DATA_PIN + "[") for bit in self.inputs):
            raise CannotRun("%s: %s gives no %s energy" % (path, self.cell, DATA_PIN))

        # Clock energy a cycle in each access state, from the groups that hold there
        self.cycle = {}
        for state in (WRITE, READ, IDLE, DESELECTED):
            assignment = dict(zip(CONTROL_PINS, state))
            groups = [energy for when, energy in self.inputs.get(CLOCK_PIN, [])
                      if when is not None and variables(when) <= set(CONTROL_PINS) and truth(when, assignment)]
            if not groups:
                raise CannotRun("%s: %s has no %s energy for A_MEN, A_WEN, A_REN = %s"
                                % (path, self.cell, CLOCK_PIN, "".join(map(str, state))))
            self.cycle[state] = 2.0 * sum(groups) * self.energy_unit

    def toggle(self, bit, enabled):
        """Energy per toggle of an input bit with A_MEN high or low."""
        return sum(energy for when, energy in self.inputs.get(bit, [])
                   if when is None or variables(when) <= {"A_MEN"} and truth(when, {"A_MEN": enabled})) \
            * self.energy_unit


# ----------------------------------------------------------------------------
# When conditions
# ----------------------------------------------------------------------------

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def parse_when(text, path):
    """Liberty boolean expression as nested tuples, or None when the group has no condition."""
    if text is None:
        return None
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = WHEN_TOKEN.match(text, position)
        if not found:
            raise CannotRun("%s: cannot read the condition '%s'" % (path, text))
        tokens.append(found.group(1))
        position = found.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        left = exclusive()
        while peek() in ("|", "+"):
            take()
            left = ("or", left, exclusive())
        return left

    def exclusive():
        left = product()
        while peek() == "^":
            take()
            left = ("xor", left, product())
        return left

    def product():
        left = negation()
        while peek() is not None and peek() not in ("|", "+", "^", ")", "'"):
            if peek() in ("&", "*"):
                take()
            left = ("and", left, negation())
        return left

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise CannotRun("%s: unbalanced condition '%s'" % (path, text))
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = ("pin", token)
        else:
            raise CannotRun("%s: cannot read the condition '%s'" % (path, text))
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    try:
        node = either()
    except IndexError:
        raise CannotRun("%s: unbalanced condition '%s'" % (path, text))
    if index != len(tokens):
        raise CannotRun("%s: cannot read the condition '%s'" % (path, text))
    return node


def variables(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def truth(node, assignment):
    kind = node[0]
    if kind == "pin":
        return bool(assignment[node[1]])
    if kind == "constant":
        return bool(node[1])
    if kind == "not":
        return not truth(node[1], assignment)
    left, right = truth(node[1], assignment), truth(node[2], assignment)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def independent_duty(node, duty):
    """Probability of a condition when every pin is taken as independent of the others."""
    kind = node[0]
    if kind == "pin":
        return duty[node[1]]
    if kind == "constant":
        return float(node[1])
    if kind == "not":
        return 1.0 - independent_duty(node[1], duty)
    left, right = independent_duty(node[1], duty), independent_duty(node[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return 1.0 - (1.0 - left) * (1.0 - right)
    return left * (1.0 - right) + right * (1.0 - left)


def counted_duty(node, states, duty):
    """Probability of a condition over the counted access states, other pins independent."""
    others = sorted(variables(node) - set(CONTROL_PINS))
    total = 0.0
    for share, state in states:
        for code in range(2 ** len(others)):
            assignment = dict(zip(CONTROL_PINS, state))
            weight = share
            for bit, name in enumerate(others):
                value = (code >> bit) & 1
                assignment[name] = value
                weight *= duty[name] if value else 1.0 - duty[name]
            if weight and truth(node, assignment):
                total += weight
    return total


# ----------------------------------------------------------------------------
# Activity and sign-off figures
# ----------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    """Density in transitions a second and duty of every pin and port that sign-off annotated."""
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("set "):
                continue
            found = ACTIVITY_LINE.match(line)
            try:
                density, duty = float(found.group(2)), float(found.group(3))
            except (AttributeError, ValueError):
                raise CannotRun("%s line %d cannot be read: %s" % (path, number, line.strip()[:100]))
            if density < 0 or not 0.0 <= duty <= 1.0:
                raise CannotRun("%s line %d has density %g and duty %g" % (path, number, density, duty))
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (density, duty)
    if not activity:
        raise CannotRun("%s sets no activity" % path)
    return activity


def read_rows(path, cells):
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    rows = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row.get("cell") not in cells:
                continue
            try:
                parts = [float(row[column]) for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (KeyError, TypeError, ValueError):
                raise CannotRun("%s has an unreadable row for %s" % (path, row.get("instance")))
            if abs(sum(parts[:3]) - parts[3]) > 1e-6 * abs(parts[3]) + 1e-12:
                raise CannotRun("%s: the parts of %s do not add up to its total" % (path, row["instance"]))
            rows[row["instance"]] = parts[:3]
    return rows


def read_report(path):
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    try:
        with open(path) as source:
            figures = json.load(source)["figures"]
        return float(figures["period_clk_core_ns"]), float(figures["macro_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun("%s holds no clk_core period or macro power (%s)" % (path, error))


def read_power(path):
    try:
        with open(path) as source:
            return float(json.load(source)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun("%s holds no power_mw (%s)" % (path, error))


def run_inputs(run):
    """The files of a sign-off run that the check reads."""
    return {
        "activity": os.path.join(run, "activity", "activity.tcl"),
        "instances": os.path.join(run, "power", "instances.tsv"),
        "unannotated": os.path.join(run, "power", "unannotated.txt"),
        "liberty": sorted(glob.glob(os.path.join(run, "power", "macro*.lib"))),
        "report": os.path.join(run, "report.json"),
    }


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

def bank_pins(netlist, activity, bank, macro):
    """Density and duty of every input of one bank, from its own pins, cross-checked at each net's driver."""
    pins = netlist.instances[bank][1]
    figures = {}
    for bit in sorted(macro.directions):
        if macro.directions[bit] != "input":
            continue
        net = pins.get(bit)
        if net is None:
            raise CannotRun("pin %s of %s is not connected in the netlist" % (bit, bank))
        if net in ("1'b0", "1'b1"):
            figures[bit] = (0.0, float(net[-1]))
            continue
        key = "%s.%s" % (bank, bit)
        if key not in activity:
            raise CannotRun("no activity for %s (net %s)" % (key, net))
        figures[bit] = activity[key]

        net = netlist.net_of(net)
        driver = netlist.driver.get(net)
        source = "%s.%s" % driver if driver else net
        if source not in activity:
            raise CannotRun("no activity for %s, which drives %s of %s" % (source, bit, bank))
        density, duty = activity[source]
        if abs(density - figures[bit][0]) > 1e-5 * density + 1.0 or abs(duty - figures[bit][1]) > 1e-5:
            raise CannotRun("%s has %g %g but its driver %s has %g %g, so the activity is not of this netlist"
                            % (key, figures[bit][0], figures[bit][1], source, density, duty))
    return figures


def price(macro, pins, weigh):
    """Power in W by part: the clock pin's groups, the data pins and the other inputs."""
    duty = {bit: figure[1] for bit, figure in pins.items()}
    parts = {"access": 0.0, "data": 0.0, "control": 0.0}
    for bit, groups in macro.inputs.items():
        density = pins[bit][0]
        if not density:
            continue
        part = "access" if bit == CLOCK_PIN else "data" if bit.startswith(DATA_PIN + "[") else "control"
        for when, energy in groups:
            if when is not None and not variables(when) <= set(duty):
                raise CannotRun("a condition of %s names a pin that is not an input" % bit)
            share = 1.0 if when is None else weigh(when, duty)
            parts[part] += energy * macro.energy_unit * share * density
    return parts


def judge(inputs, netlist, quiet=False):
    """Print the bank table and return whether the total and every bank agree, with the figures per bank."""
    if not inputs["liberty"]:
        raise CannotRun("the run holds no macro Liberty")
    macros = {}
    for path in inputs["liberty"]:
        macro = Macro(path)
        macros[macro.cell] = macro
    banks = sorted(name for name, (master, _) in netlist.instances.items() if master in macros)
    if len(banks) != BANKS:
        raise CannotRun("the netlist holds %d banks, not %d" % (len(banks), BANKS))

    activity = read_activity(inputs["activity"])
    rows = read_rows(inputs["instances"], set(macros))
    period_ns, macro_power_mw = read_report(inputs["report"])
    missing = sorted(set(banks) - set(rows))
    extra = sorted(set(rows) - set(banks))
    if missing or extra:
        raise CannotRun("sign-off's instance table has no row for %s and rows for %s outside the netlist"
                        % (", ".join(missing) or "none", ", ".join(extra) or "none"))
    signoff_total_mw = 1e3 * sum(sum(rows[bank]) for bank in banks)
    if abs(signoff_total_mw - macro_power_mw) > 1e-4 * macro_power_mw:
        raise CannotRun("the bank rows add to %.4f mW, the report's macro power is %.4f mW"
                        % (signoff_total_mw, macro_power_mw))

    # Pins that sign-off left to a propagated guess would not be the counted activity
    if not os.path.isfile(inputs["unannotated"]):
        raise CannotRun("%s is missing" % inputs["unannotated"])
    with open(inputs["unannotated"]) as source:
        guessed = [line.strip().replace("\\", "").replace("/", ".") for line in source if line.strip()]
    prefixes = tuple(bank + "." for bank in banks)
    guessed = [name for name in guessed if name.startswith(prefixes)]
    if guessed:
        raise CannotRun("sign-off had no activity for %d bank pins, %s first" % (len(guessed), guessed[0]))

    # Clock rate
    if CLOCK_PORT not in activity or not activity[CLOCK_PORT][0]:
        raise CannotRun("the activity has no %s" % CLOCK_PORT)
    clock_hz = activity[CLOCK_PORT][0] / 2.0
    report_hz = 1e9 / period_ns
    if abs(clock_hz - report_hz) > CLOCK_TOLERANCE * report_hz:
        raise CannotRun("%s toggles at %.3f MHz, the report's period gives %.3f MHz"
                        % (CLOCK_PORT, clock_hz / 1e6, report_hz / 1e6))

    figures = {}
    for bank in banks:
        macro = macros[netlist.instances[bank][0]]
        pins = bank_pins(netlist, activity, bank, macro)
        if abs(pins[CLOCK_PIN][0] / 2.0 - clock_hz) > CLOCK_TOLERANCE * clock_hz:
            raise CannotRun("%s of %s toggles at %.3f MHz, %s at %.3f MHz"
                            % (CLOCK_PIN, bank, pins[CLOCK_PIN][0] / 2e6, CLOCK_PORT, clock_hz / 1e6))

        # The wrapper gates A_MEN with the write flag and its inverse, so A_WEN and A_REN count the accesses
        enabled, writes, reads = (pins[name][1] for name in CONTROL_PINS)
        if writes + reads > enabled + DUTY_TOLERANCE:
            raise CannotRun("%s has A_WEN %.4f and A_REN %.4f over A_MEN %.4f, so they overlap and cannot be counted"
                            % (bank, writes, reads, enabled))
        states = [(writes, WRITE), (reads, READ), (max(enabled - writes - reads, 0.0), IDLE),
                  (1.0 - enabled, DESELECTED)]
        counted = price(macro, pins, lambda when, duty: counted_duty(when, states, duty))
        independent = price(macro, pins, independent_duty)
        internal, switching, leakage = rows[bank]
        toggles = sum(pins[bit][0] for bit in macro.inputs if bit.startswith(DATA_PIN + "["))
        figures[bank] = {
            "reads": reads, "writes": writes, "toggles": toggles / clock_hz,
            "access": counted["access"], "data": counted["data"], "control": counted["control"],
            "leakage": macro.leakage_w, "outputs": switching,
            "independent": sum(independent.values()) + macro.leakage_w + switching,
            "signoff": internal + switching + leakage,
        }
        figures[bank]["expected"] = sum(figures[bank][part] for part in
                                        ("access", "data", "control", "leakage", "outputs"))

    columns = ("reads", "writes", "toggles", "access", "data", "control", "leakage", "outputs", "expected",
               "signoff", "independent")
    total = {column: sum(figures[bank][column] for bank in banks) for column in columns}

    # A fault in one bank's activity can hide in the total, so each bank is held to the tolerance as well
    outside = [name for name in banks + ["total"]
               if abs(deviation(total if name == "total" else figures[name])) > TOLERANCE_PERCENT]
    if not quiet:
        print_energies(macros, clock_hz, report_hz, period_ns)
        print_banks(banks, figures, total)
        print_plan(macros, total)
        print("banks %.3f mW expected from counted accesses, sign-off %.3f mW (%+.2f%%), tolerance %.1f%% "
              "on the total and on each bank" % (1e3 * total["expected"], 1e3 * total["signoff"], deviation(total),
                                                 TOLERANCE_PERCENT))
        print("independent duties give %.3f mW, %+.2f%% from sign-off"
              % (1e3 * total["independent"], deviation(total, "independent")))
        if outside:
            print("outside the tolerance: %d of %d banks%s" % (len(set(outside) - {"total"}), len(banks),
                                                              " and the total" if "total" in outside else ""))
        power_mw = read_power(inputs["report"])
        print("power_mw %.2f mW with the counted bank figure, sign-off's %.2f mW less its %.2f mW of banks"
              % (power_mw - 1e3 * total["signoff"] + 1e3 * total["expected"], power_mw, 1e3 * total["signoff"]))
        if outside and abs(deviation(total, "independent")) <= TOLERANCE_PERCENT:
            print("sign-off weighs the bank clock's when conditions as independent pin duties, so it prices access")
            print("states that the bank wrapper never gives, such as A_WEN with A_REN, in place of counted accesses")
    return not outside, figures


def deviation(figure, reference="expected"):
    return 100.0 * (figure["signoff"] - figure[reference]) / figure[reference]


def print_energies(macros, clock_hz, report_hz, period_ns):
    for macro in macros.values():
        data_bits = [bit for bit in macro.inputs if bit.startswith(DATA_PIN + "[")]
        print("Liberty       %s, %s, energy unit %g pJ" % (macro.cell, macro.library, macro.energy_unit * 1e12))
        print("write         %9.4f pJ a clock" % (macro.cycle[WRITE] * 1e12))
        print("read          %9.4f pJ a clock" % (macro.cycle[READ] * 1e12))
        print("enabled idle  %9.4f pJ a clock" % (macro.cycle[IDLE] * 1e12))
        print("deselected    %9.4f pJ a clock" % (macro.cycle[DESELECTED] * 1e12))
        print("%-13s %9.4f pJ a toggle, %.4f pJ with A_MEN low, %d pins"
              % (DATA_PIN, macro.toggle(data_bits[0], 1) * 1e12, macro.toggle(data_bits[0], 0) * 1e12,
                 len(data_bits)))
        print("leakage       %9.4f uW" % (macro.leakage_w * 1e6))
    print("clock         %9.4f MHz from %s's activity, %.3f MHz from the report's %.3f ns"
          % (clock_hz / 1e6, CLOCK_PORT, report_hz / 1e6, period_ns))
    print()


def print_banks(banks, figures, total):
    print("Bank power in mW at the typical corner, with reads, writes and %s toggles per %s cycle."
          % (DATA_PIN, CLOCK_PORT))
    print("%-32s %6s %6s %7s %8s %7s %7s %7s %7s %8s %8s %8s %8s"
          % ("bank", "reads", "writes", "toggles", "access", "data", "control", "leakage", "outputs", "expected",
             "sign-off", "indep.", "diff"))
    for name in banks + ["total"]:
        figure = total if name == "total" else figures[name]
        label = name if name == "total" else name.rsplit(".", 1)[0]
        print("%-32s %6.3f %6.3f %7.2f %8.3f %7.3f %7.3f %7.4f %7.4f %8.3f %8.3f %8.3f %+7.2f%%"
              % ((label, figure["reads"], figure["writes"], figure["toggles"])
                 + tuple(1e3 * figure[part] for part in ("access", "data", "control", "leakage", "outputs",
                                                         "expected", "signoff", "independent"))
                 + (deviation(figure),)))
    print("Access is the clock pin's energy in the counted reads, writes and idle cycles, and control covers the")
    print("address, enable and other inputs. Outputs is sign-off's switching of the A_DOUT nets, carried into the")
    print("expected figure. Indep. prices the same activity with each when condition weighed as a product of")
    print("independent pin duties.")
    print()


def print_plan(macros, total):
    cells = sorted(macros)
    if len(cells) != 1 or cells[0] not in PLAN:
        return
    writes, reads, toggles, note = PLAN[cells[0]]
    print("Per clock over all banks      counted      plan with frames back to back")
    print("writes                      %9.3f %9.1f" % (total["writes"], writes))
    print("reads                       %9.3f %9.1f" % (total["reads"], reads))
    print("%s toggles               %9.2f %9.1f   %s" % (DATA_PIN, total["toggles"], toggles, note))
    print()


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def fresh_folder(work, name):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    return folder


def priced_copy(inputs, work, name, figures, factor):
    """Copy of the instance table and report whose bank rows carry the expected power times a factor."""
    folder = fresh_folder(work, name)
    copied = dict(inputs)
    copied["instances"] = os.path.join(folder, "instances.tsv")
    copied["report"] = os.path.join(folder, "report.json")
    total_w = 0.0
    with open(inputs["instances"]) as source, open(copied["instances"], "w") as target:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in figures:
                switching, leakage = float(fields[3]), float(fields[4])
                internal = figures[fields[0]]["expected"] * factor - switching - leakage
                fields[2] = repr(internal)
                fields[5] = repr(internal + switching + leakage)
                total_w += internal + switching + leakage
                line = "\t".join(fields) + "\n"
            target.write(line)
    with open(inputs["report"]) as source:
        content = json.load(source)
    content["figures"]["macro_power_mw"] = 1e3 * total_w
    with open(copied["report"], "w") as target:
        json.dump(content, target)
    return copied


def edited_copy(inputs, key, work, name, edit):
    """Copy of one input file, changed by an edit of its whole text."""
    source_path = inputs[key][0] if key == "liberty" else inputs[key]
    folder = fresh_folder(work, name)
    target_path = os.path.join(folder, os.path.basename(source_path))
    with open(source_path) as source:
        text = source.read()
    with open(target_path, "w") as target:
        target.write(edit(text))
    copied = dict(inputs)
    copied[key] = [target_path] if key == "liberty" else target_path
    return copied


def activity_key(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def set_activity(text, name, change):
    """Apply a change to the value text of one activity line."""
    pattern = re.compile(r'^(set "::so::activity\(%s\)" \{)([^}]*)(\})' % re.escape(activity_key(name)), re.M)
    if not pattern.search(text):
        raise CannotRun("self-test: no activity line for %s" % name)
    return pattern.sub(lambda found: found.group(1) + change(found.group(2)) + found.group(3), text)


def set_net_duty(text, netlist, bank, pin, duty):
    """Give the net on one bank pin a new duty at its driver and at every load."""
    net = netlist.net_of(netlist.instances[bank][1][pin])
    if net not in netlist.driver:
        raise CannotRun("self-test: the net on %s of %s has no driver" % (pin, bank))
    names = ["%s.%s" % netlist.driver[net]] + ["%s.%s" % load for load in netlist.loads.get(net, [])]
    for name in names:
        text = set_activity(text, name, lambda value: "%s %.6g" % (value.split()[0], duty))
    return text


def self_test(inputs, netlist, work):
    """A control copy priced at the counted figure must pass, and every damaged copy of it must fail."""
    _, figures = judge(inputs, netlist, quiet=True)
    banks = sorted(figures)
    outcomes = []

    control = priced_copy(inputs, work, "control", figures, 1.0)
    cases = [("sign-off priced at the counted figure", control, True),
             ("sign-off 1.5% under the counted figure", priced_copy(inputs, work, "under", figures, 0.985), True),
             ("sign-off 3% over the counted figure", priced_copy(inputs, work, "over", figures, 1.03), False)]

    # Writes doubled on the bank with the fewest, then reads turned into writes
    bank = min(banks, key=lambda name: figures[name]["writes"])
    writes, reads = figures[bank]["writes"], figures[bank]["reads"]
    doubled = edited_copy(control, "activity", work, "writes_doubled",
                          lambda text: set_net_duty(text, netlist, bank, "A_WEN", 2.0 * writes))
    cases.append(("A_WEN duty of %s doubled" % bank, doubled, False))
    moved = min(writes, reads)
    swapped = edited_copy(control, "activity", work, "reads_as_writes",
                          lambda text: set_net_duty(set_net_duty(text, netlist, bank, "A_WEN", writes + moved),
                                                    netlist, bank, "A_REN", reads - moved))
    cases.append(("%.3f reads a clock of %s turned into writes" % (moved, bank), swapped, False))

    with open(control["instances"]) as source:
        kept = [line for line in source if not line.startswith(bank + "\t")]
    folder = fresh_folder(work, "row_missing")
    missing_row = dict(control, instances=os.path.join(folder, "instances.tsv"))
    with open(missing_row["instances"], "w") as target:
        target.writelines(kept)
    cases.append(("sign-off row of %s removed" % bank, missing_row, False))

    comma = edited_copy(control, "activity", work, "activity_unreadable",
                        lambda text: set_activity(text, "%s.A_REN" % bank, lambda value: value.replace(".", ",", 1)))
    cases.append(("activity line of %s.A_REN unreadable" % bank, comma, False))

    def no_write_energy(text):
        changed, count = re.subn(r"internal_power\(\)\s*\{\s*when\s*:\s*\"A_MEN\s*&\s*A_WEN\s*&\s*!A_REN\";.*?\n\t\}",
                                 "", text, count=1, flags=re.S)
        if not count:
            raise CannotRun("self-test: the Liberty has no write energy group to remove")
        return changed

    cases.append(("Liberty without the clock's write energy",
                  edited_copy(control, "liberty", work, "no_write_energy", no_write_energy), False))

    def slower_period(text):
        content = json.loads(text)
        content["figures"]["period_clk_core_ns"] *= 1.01
        return json.dumps(content)

    cases.append(("report period 1% longer than the activity's clock",
                  edited_copy(control, "report", work, "period_longer", slower_period), False))

    for name, case, expected in cases:
        try:
            passed, _ = judge(case, netlist, quiet=True)
            print("self-test: %s %s" % (name, "passes" if passed else "fails"))
        except CannotRun as error:
            passed = False
            print("self-test: %s cannot run: %s" % (name, error))
        outcomes.append(passed == expected)
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a finished sign-off run")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--work", help="folder for the self-test's copies, outside the sign-off run")
    parser.add_argument("--self-test", action="store_true",
                        help="judge a copy priced at the counted figure, which must pass, and damaged copies, "
                             "which must fail")
    arguments = parser.parse_args()

    try:
        inputs = run_inputs(arguments.signoff)
        netlist = Netlist(arguments.netlist)
        if arguments.self_test:
            if not arguments.work:
                raise CannotRun("the self-test needs --work")
            work = os.path.realpath(arguments.work)
            if os.path.commonpath([work, os.path.realpath(arguments.signoff)]) == os.path.realpath(arguments.signoff):
                raise CannotRun("the work folder lies inside the sign-off run")
            return verdict("BANK POWER", self_test(inputs, netlist, work), True)
        passed, _ = judge(inputs, netlist)
    except (CannotRun, OSError, ValueError) as error:
        print("BANK POWER FAIL: cannot run: %s" % error)
        return 1
    return verdict("BANK POWER", passed)


if __name__ == "__main__":
    sys.exit(main())
