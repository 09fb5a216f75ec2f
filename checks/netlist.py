# ============================================================================
# netlist.py  Flat gate-level netlist reader for the checks
# ============================================================================
"""Read the flat Verilog netlist that the layout writes."""

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|1'b[01])?\s*\)")
BUS_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|1'b[01])\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUTS = ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")


def is_output(pin):
    return pin in OUTPUTS or pin.startswith("A_DOUT")


def plain_name(name):
    """Net or instance name without Verilog's escape and spacing."""
    name = re.sub(r"\s+", "", name)
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(body) if net}
            for pin, nets in BUS_CONNECTION.findall(body):
                nets = [net for net in re.split(r",(?![^\[]*\])", nets) if net.strip()]
                for index, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, index)] = plain_name(net)
            self.instances[plain_name(name)] = (master, pins)
        self.aliases = {plain_name(left): plain_name(right) for left, right in ASSIGN.findall(self.text)}
        if not self.instances:
            raise ValueError("no cell instances in %s" % path)

        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.attach(name, pin, net)

    def attach(self, instance, pin, net):
        if is_output(pin):
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def connect(self, instance, pin, net):
        """Move one pin of an instance to another net, in memory only."""
        pins = self.instances[instance][1]
        old = pins.get(pin)
        if self.driver.get(old) == (instance, pin):
            del self.driver[old]
        if (instance, pin) in self.loads.get(old, []):
            self.loads[old].remove((instance, pin))
        pins[pin] = net
        self.attach(instance, pin, net)

    def net_of(self, name):
        """Follow assignments from a port or net to the net that cells use."""
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def nets_of_port(self, port):
        """Every name an assignment gives to the port's net."""
        target = self.net_of(port)
        return {target} | {left for left in self.aliases if self.net_of(left) == target}

    def masters(self, pattern):
        expression = re.compile(pattern)
        return {name for name, (master, _) in self.instances.items() if expression.match(master)}


def verilog_name(name):
    """Name as it must be written in a netlist."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\%s " % name


def tie_pin(text, instance, pin, value):
    """Copy of netlist text with one pin of one instance tied to a constant."""
    header = re.compile(r"^\s*\w+\s+%s\s*\(" % re.escape(verilog_name(instance).rstrip()), re.M)
    match = header.search(text)
    if not match:
        raise ValueError("instance %s not found" % instance)
    start = match.start()
    end = text.find(");", start)
    body = text[start:end]
    changed, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, ".%s(1'b%d)" % (pin, value), body, count=1)
    if count == 0:
        raise ValueError("pin %s of %s not found" % (pin, instance))
    return text[:start] + changed + text[end:]
