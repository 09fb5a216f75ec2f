#!/usr/bin/env python3
# ============================================================================
# layer_compare.py  Masks that a metal change must keep
# ============================================================================
import argparse
import sys
import time

import klayout.db as db

# GDS layer and datatype of each drawn mask, as the kit's layer map gives them.
# The held masks must not change, and the others are reported.
LAYERS = {
    "Metal1":    (8, 0),
    "TopVia1":   (125, 0),
    "TopMetal1": (126, 0),
}
CHANGEABLE = {
    "Via1":   (19, 0),
    "Metal2": (10, 0),
    "Via2":   (29, 0),
    "Metal3": (30, 0),
    "Via3":   (49, 0),
    "Metal4": (50, 0),
    "Via4":   (66, 0),
    "Metal5": (67, 0),
}


def merged(layout, layer):
    region = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(*layer)))
    region.merge()
    return region


def compare(start, changed, names, damage=False):
    failures = []
    for name in names:
        begin = time.time()
        layer = LAYERS.get(name) or CHANGEABLE[name]
        before = merged(start, layer)
        after = merged(changed, layer)
        if damage:
            # One square of 1 um beside the first shape stands for a stray patch
            box = next(before.each()).bbox()
            after = (after + db.Region(db.Box(box.right, box.bottom, box.right + 1000, box.bottom + 1000))).merged()
        if before.is_empty():
            failures.append("%s: the start layout has no shape on the layer" % name)
            continue
        difference = before ^ after
        area = difference.area() * start.dbu * start.dbu
        print("%-10s %8d shapes before, %8d after, %d differ, %.4f um2 (%.0f s)"
              % (name, before.count(), after.count(), difference.count(), area, time.time() - begin))
        for polygon in list(difference.each())[:5]:
            print("           at %s" % polygon.bbox().to_dtype(start.dbu))
        if not difference.is_empty():
            failures.append("%s: %d shapes differ" % (name, difference.count()))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the layout that the change started from")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS), choices=list(LAYERS))
    parser.add_argument("--changeable", action="store_true", help="also report which of the other masks changed")
    parser.add_argument("--self-test", action="store_true", help="add a patch to the changed layout and expect a failure")
    args = parser.parse_args()

    start = db.Layout()
    start.read(args.start)
    changed = db.Layout()
    changed.read(args.changed)
    if args.self_test:
        failures = compare(start, changed, args.layers[:1], damage=True)
        caught = bool(failures)
        print("self-test %s patch added: %s" % (args.layers[0], "caught" if caught else "MISSED"))
        print("LAYER COMPARE SELF-TEST %s" % ("PASS" if caught else "FAIL"))
        return 0 if caught else 1
    failures = compare(start, changed, args.layers)
    if args.changeable:
        changed_masks = [failure.split(":")[0] for failure in compare(start, changed, list(CHANGEABLE))]
        print("masks changed: %s" % (", ".join(changed_masks) or "none"))
    for failure in failures:
        print("fail " + failure)
    print("LAYER COMPARE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
