#!/usr/bin/env python3
# ============================================================================
# patched_design.py  Design description of a patched source copy
# ============================================================================
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json inside the patched copy, rewritten in place")
    parser.add_argument("--root", required=True, help="the copy's folder, relative to the project root")
    parser.add_argument("--case-define", default="CASE_ROOT", help="bench macro that holds the case folder")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    root = args.root.rstrip("/")

    def moved(path):
        target = os.path.join(root, path)
        if not os.path.exists(target):
            sys.exit("patched_design: %s is missing" % target)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        sys.exit("patched_design: the bench names no single case folder")
    bench.setdefault("defines", {})[args.case_define] = '"%s/"' % cases[0]
    design["model"] = moved(design["model"])

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("patched design: %d RTL files, bench %s, cases %s" % (len(design["files"]), bench["top"], cases[0]))


if __name__ == "__main__":
    main()
