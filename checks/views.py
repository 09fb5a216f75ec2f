#!/usr/bin/env python3
# ============================================================================
# views.py  Read-back of a revision's hand-off views
# ============================================================================
"""Read the LEF, Liberty, netlist, SDC and SPEF of each corner back into the timer and judge the log."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

from common import CHECKS, verdict

PROJECT_ROOT = os.path.dirname(CHECKS)
TOP = "linlithgow_bf"
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
MODES = ("func", "shift")
MESSAGE = re.compile(r"^(?:\[(WARNING|ERROR) [A-Z]+-\d+\]|(Warning|Error):) (.*)$")
ANNOTATION = re.compile(r"^Found (\d+) (partially )?unannotated drivers")
CELL_LIBERTY = [os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                             "sg13g2_stdcell_slow_1p08V_125C.lib")]


# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

def read_back(layout, folder, corner, work):
    """Exit status and printed lines of the read-back session."""
    log = os.path.join(work, "%s.log" % corner)
    environment = dict(os.environ, CHECK_VIEWS=os.path.abspath(folder), CHECK_CORNER=corner)
    result = subprocess.run(shlex.split(layout.format(log=log)), cwd=PROJECT_ROOT, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    return result.returncode, result.stdout.splitlines(), log


def facts(lines):
    found = {"lef": {}, "liberty": {}, "arcs": set(), "ports": {}, "messages": [], "annotation": {},
             "unannotated": {"none": [], "partial": []}, "ended": False}
    listing = None
    for line in lines:
        # The timer lists the drivers of each count below it, one to a line
        if listing and line.startswith(" ") and len(line.split()) == 1:
            found["unannotated"][listing].append(line.strip())
            continue
        listing = None
        words = line.split()
        message = MESSAGE.match(line)
        annotation = ANNOTATION.match(line)
        if line.startswith("LEF PIN ") and len(words) == 5:
            found["lef"][words[2]] = (words[3], words[4])
        elif line.startswith("LIBERTY PIN ") and len(words) == 4:
            found["liberty"][words[2]] = words[3]
        elif line.startswith("ARC ") and len(words) >= 4:
            found["arcs"].add((words[1], words[2], " ".join(words[3:])))
        elif line.startswith("PORT ") and len(words) == 4:
            found["ports"][words[1]] = (words[2], words[3] == "timed")
        elif message:
            found["messages"].append(((message.group(1) or message.group(2)).upper(), message.group(3)))
        elif annotation:
            listing = "partial" if annotation.group(2) else "none"
            found["annotation"][listing] = int(annotation.group(1))
        elif line.strip() == "VIEWS READ END":
            found["ended"] = True
    return found


def open_outputs_of(netlist, liberty_paths):
    """Output pins of the netlist's cells that connect to nothing, as INSTANCE/PIN."""
    outputs = {}
    for path in liberty_paths:
        with open(path) as source:
            text = source.read()
        for cell in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
            following = re.search(r"^\s*cell\s*\(", text[cell.end():], re.M)
            body = text[cell.end():cell.end() + following.start()] if following else text[cell.end():]
            outputs[cell.group(1)] = set(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output',
                                                    body, re.S))
    with open(netlist) as source:
        text = source.read()
    found = set()
    for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = instance.groups()
        if master not in outputs:
            continue
        connected = set(re.findall(r"\.(\w+)\s*\(\s*[^)\s]", body))
        name = name.lstrip("\\")
        found |= {"%s/%s" % (name, pin) for pin in outputs[master] - connected}
    return found


def corner_faults(found, status, log, liberty, open_outputs):
    faults = []
    if status != 0 or not found["ended"]:
        faults.append("the session stopped with status %d (log %s)" % (status, log))
    ports = found["ports"]
    if not ports:
        faults.append("no port of the netlist was read")

    signals = {name: direction for name, (direction, use) in found["lef"].items() if use in ("signal", "clock")}
    supplies = {use for direction, use in found["lef"].values() if use not in ("signal", "clock")}
    for view, pins in (("LEF", signals), ("Liberty", found["liberty"])):
        for name in sorted(set(ports) ^ set(pins)):
            faults.append("%s %s the netlist's port %s" % (view, "lacks" if name in ports else "adds", name))
        for name in sorted(set(ports) & set(pins)):
            if pins[name] != ports[name][0]:
                faults.append("%s gives %s as %s, the netlist as %s" % (view, name, pins[name], ports[name][0]))
    if supplies != {"power", "ground"}:
        faults.append("LEF supply pins are %s" % (", ".join(sorted(supplies)) or "missing"))

    # A port that the netlist times needs an arc in the model, and only then
    with_arcs = {name for arc in found["arcs"] for name in arc[:2]}
    untimed = {name for name, (_, timed) in ports.items() if not timed}
    for name in sorted(ports):
        if (name in with_arcs) == (name in untimed):
            faults.append("port %s is %s in the netlist but has %s arc in the model"
                          % (name, "untimed" if name in untimed else "timed", "an" if name in with_arcs else "no"))

    # An output left open, such as a spare cell's, drives no net and has
    # nothing to annotate; every other driver must be annotated in full
    for kind in ("none", "partial"):
        count = found["annotation"].get(kind)
        listed = found["unannotated"][kind]
        if count is None:
            faults.append("no count of %s annotated drivers in the log" % ("unannotated" if kind == "none" else "partly"))
            continue
        if len(listed) != count:
            faults.append("%d %s annotated drivers counted, %d listed" % (count, "un" if kind == "none" else "partly",
                                                                           len(listed)))
        driving = [pin for pin in listed if kind == "partial" or pin not in open_outputs]
        for pin in driving[:5]:
            faults.append("%s is %s annotated by the SPEF" % (pin, "not" if kind == "none" else "partly"))
        if len(driving) > 5:
            faults.append("%d more drivers are %s annotated" % (len(driving) - 5, "not" if kind == "none" else "partly"))
    print("%s: %d open outputs without parasitics" % (liberty, len(set(found["unannotated"]["none"]) & open_outputs)))

    # The model warns of its untimed ports, which the arc rule above covers
    for kind, text in found["messages"]:
        named = {word.strip(",.;:'\"") for word in text.split()} & set(ports)
        expected = kind == "WARNING" and liberty in text and named and named <= untimed
        if not expected:
            faults.append("%s: %s" % (kind.lower(), text))
    return faults


def sdc_faults(folder):
    faults = []
    for mode in MODES:
        path = os.path.join(folder, "%s_%s.sdc" % (TOP, mode))
        with open(path) as source:
            text = source.read()
        if re.search(r"^\s*source\s", text, re.M) or "at_mean_arrival" in text:
            faults.append("%s does not stand alone: it sources a file or calls a helper" % path)
        if "create_clock" not in text:
            faults.append("%s defines no clock" % path)
    return faults


def check(layout, folder, work):
    """Faults of every corner, and between the corners."""
    os.makedirs(work, exist_ok=True)
    faults = sdc_faults(folder)
    open_outputs = open_outputs_of(os.path.join(folder, "%s.v" % TOP), CELL_LIBERTY)
    found = {}
    for corner in CORNERS:
        status, lines, log = read_back(layout, folder, corner, work)
        found[corner] = facts(lines)
        liberty = "%s_%s.lib" % (TOP, corner)
        corner_faults_found = corner_faults(found[corner], status, log, liberty, open_outputs)
        print("%s: %d LEF pins, %d Liberty pins, %d arcs, %d ports of which %d timed, %d faults"
              % (corner, len(found[corner]["lef"]), len(found[corner]["liberty"]), len(found[corner]["arcs"]),
                 len(found[corner]["ports"]), sum(timed for _, timed in found[corner]["ports"].values()),
                 len(corner_faults_found)))
        faults += ["%s: %s" % (corner, fault) for fault in corner_faults_found]
    slow, fast = (found[corner]["arcs"] for corner in CORNERS)
    for arc in sorted(slow ^ fast):
        faults.append("arc %s to %s (%s) is only in the %s model"
                      % (arc[0], arc[1], arc[2], CORNERS[0] if arc in slow else CORNERS[1]))
    return faults


# ----------------------------------------------------------------------------
# Self-test: damaged copies
# ----------------------------------------------------------------------------

def closing_brace(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position
    raise ValueError("unbalanced braces after offset %d" % opening)


def rename_sdc_pin(text):
    """The first pin that the constraints name gets another instance name."""
    renamed, count = re.subn(r"(\[get_pins \{[^}]*?)(/[^/}]+\}\])", r"\1_renamed\2", text, count=1)
    return renamed, count, "_renamed"


def drop_pin_arcs(text, pin="spec_valid"):
    """Every timing group of one input pin goes."""
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        return text, 0, pin
    end = closing_brace(text, start.end() - 1)
    body = text[start.end():end]
    kept = []
    position = 0
    count = 0
    for group in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        if group.start() >= position:
            kept.append(body[position:group.start()])
            position = closing_brace(body, group.end() - 1) + 1
            count += 1
    kept.append(body[position:])
    return text[:start.end()] + "".join(kept) + text[end:], count, pin


def rename_spef_net(text, net="cfg_ack"):
    """One port net of the name map gets another name."""
    renamed, count = re.subn(r"^(\*\d+ )%s$" % re.escape(net), r"\g<1>%s_renamed" % net, text, count=1, flags=re.M)
    return renamed, count, net + "_renamed"


def drop_spef_net(text):
    """The parasitics of the first net go, and its driver is the mark."""
    start = re.search(r"^\*D_NET (\*\d+) ", text, re.M)
    if not start:
        return text, 0, ""
    end = text.index("*END", start.end()) + len("*END")
    driver = re.search(r"^\*I (\*\d+):(\S+) O ", text[start.end():end], re.M)
    if not driver:
        return text, 0, ""
    name = re.search(r"^%s (\S+)$" % re.escape(driver.group(1)), text, re.M)
    mark = "%s/%s" % (name.group(1) if name else driver.group(1), driver.group(2))
    return text[:start.start()] + text[end:], 1, mark


DAMAGES = (
    ("sdc", "%s_func.sdc" % TOP, rename_sdc_pin),
    ("liberty", "%s_%s.lib" % (TOP, CORNERS[0]), drop_pin_arcs),
    ("spef", "%s_%s.spef" % (TOP, CORNERS[0]), rename_spef_net),
    ("parasitics", "%s_%s.spef" % (TOP, CORNERS[0]), drop_spef_net),
)


def self_test(layout, folder, work):
    """Each damaged copy must fail, with a fault that names the damage."""
    caught = []
    for name, damaged, damage in DAMAGES:
        copy = os.path.join(work, name, "views")
        shutil.rmtree(os.path.join(work, name), ignore_errors=True)
        os.makedirs(copy)
        for entry in os.listdir(folder):
            if os.path.isfile(os.path.join(folder, entry)) and entry != damaged:
                os.symlink(os.path.abspath(os.path.join(folder, entry)), os.path.join(copy, entry))
        with open(os.path.join(folder, damaged)) as source:
            text, count, mark = damage(source.read())
        if not count:
            raise ValueError("the %s damage found nothing to change in %s" % (name, damaged))
        with open(os.path.join(copy, damaged), "w") as target:
            target.write(text)
        print("self-test %s: %s damaged at %s" % (name, damaged, mark))
        faults = check(layout, copy, os.path.join(work, name))
        # Names may carry the escapes of one format and not of the other
        named = [fault for fault in faults if mark.replace("\\", "") in fault.replace("\\", "")]
        for fault in (named or faults)[:3]:
            print("  FAIL %s" % fault)
        caught.append(bool(named))
        print("self-test %s: %s" % (name, "caught" if named else "missed"))
    return all(caught)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder of one revision")
    parser.add_argument("--work", required=True, help="folder for the logs and damaged copies")
    parser.add_argument("--layout", required=True, help="command that runs views.tcl, with {log}")
    parser.add_argument("--self-test", action="store_true",
                        help="damage copies of the SDC, the slow Liberty and the slow SPEF, and expect each to fail")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            return verdict("VIEWS", self_test(arguments.layout, arguments.views, arguments.work), True)
        faults = check(arguments.layout, arguments.views, arguments.work)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        print("VIEWS%s FAIL: cannot run: %s" % (" SELF-TEST" if arguments.self_test else "", error))
        return 1

    for fault in faults:
        print("FAIL %s" % fault)
    return verdict("VIEWS", not faults, note=" %s" % arguments.views)


if __name__ == "__main__":
    sys.exit(main())
