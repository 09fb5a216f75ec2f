#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Picture of the spare-cell groups over the layout
# ============================================================================
"""Draw the banks, the logic cells and the spare groups of a DEF into a PNG, and
with a used-spare list the change's cells and the nets they join."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

FILLER = re.compile(r"sg13g2_(fill|decap|antenna)")
GROUP = re.compile(r"^spare_(\d+)_")

LAYERS = {
    "die": (1, "#808080", 1),
    "logic": (2, "#4f7fbf", 0),
    "bank": (3, "#c0c0c0", 0),
    "group": (4, "#ff2020", 0),
    "label": (5, "#ffff00", 0),
    "net": (6, "#40ff40", 0),
    "used": (7, "#ffffff", 0),
}


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path):
    with open(path) as source:
        text = source.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if die is None or section is None:
        raise RuntimeError("%s has no DIEAREA or COMPONENTS" % path)
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(1), re.M):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    return [int(value) / scale for value in die.groups()], components


def read_used(path):
    """Instances and nets of a used-spare list, tie nets aside."""
    instances, nets = set(), set()
    with open(path) as handle:
        if handle.readline().split("\t")[0] != "instance":
            raise RuntimeError("%s is no used-spare list" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise RuntimeError("unparsed line in %s: %r" % (path, line))
            instances.add(fields[0])
            for connection in fields[4].split():
                net = connection.split("=", 1)[1].replace("\\", "")
                if net != "-" and "_tie_net_" not in net:
                    nets.add(net)
    return instances, nets


def net_members(path, names):
    """Components on each named net of the DEF."""
    with open(path) as source:
        text = source.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    members = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=^\s*-\s|\Z)", section.group(1), re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name in names:
            connections = match.group(2).split("+")[0]
            members[name] = [component.replace("\\", "")
                             for component, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                             if component != "PIN"]
    missing = sorted(names - set(members))
    if missing:
        raise RuntimeError("%d nets of the list are not in the DEF, such as %s" % (len(missing), missing[0]))
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--used", help="used-spare list of a metal change")
    parser.add_argument("--net-prefix", default="range_start_", help="names of the nets that the change adds")
    arguments = parser.parse_args()

    sizes = master_sizes(arguments.lef)
    die, components = read_components(arguments.def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    index = {name: layout.layer(number, 0) for name, (number, _, _) in LAYERS.items()}
    top.shapes(index["die"]).insert(db.DBox(*die))

    groups = {}
    centres = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise RuntimeError("no LEF size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        centres[name.replace("\\", "")] = box.center()
        match = GROUP.match(name)
        if match:
            group = int(match.group(1))
            groups[group] = groups.get(group, db.DBox()) + box
        elif height > 10:
            top.shapes(index["bank"]).insert(box)
        elif not FILLER.match(master):
            top.shapes(index["logic"]).insert(box)
    if not groups:
        raise RuntimeError("%s holds no spare group" % arguments.def_path)
    for group, box in sorted(groups.items()):
        # Each group is drawn larger than it is, so that it shows at this scale
        top.shapes(index["group"]).insert(box.enlarged(12, 12))
        top.shapes(index["label"]).insert(db.DText(str(group), db.DTrans(box.right + 14, box.bottom)))

    if arguments.used:
        used, nets = read_used(arguments.used)
        for name in used:
            top.shapes(index["used"]).insert(db.DBox(centres[name], centres[name]).enlarged(8, 8))
        # A net of the change is drawn whole, and a released net that the
        # change joins only from each used spare to its nearest other pin
        for net, members in net_members(arguments.def_path, nets).items():
            if net.startswith(arguments.net_prefix):
                links = [(members[0], member) for member in members[1:]]
            else:
                others = [member for member in members if member not in used]
                links = [(member, min(others, key=lambda other: centres[other].distance(centres[member])))
                         for member in members if member in used and others]
            for start, end in links:
                begin, finish = centres[start], centres[end]
                path = db.DPath([begin, db.DPoint(finish.x, begin.y), finish], 3.0)
                top.shapes(index["net"]).insert(path)
        print("spare map: %d used spares and %d nets of the change" % (len(used), len(nets)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "30")
    cell_view = view.create_layout(True)
    view.cellview(cell_view).layout().assign(layout)
    view.cellview(cell_view).cell_name = "spares"
    for name, (number, color, frame_only) in LAYERS.items():
        properties = lay.LayerProperties()
        properties.source = "%d/0" % number
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if frame_only else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print("spare map: %d groups drawn into %s" % (len(groups), arguments.out))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print("spare map: %s" % error)
        sys.exit(1)
