# ============================================================================
# merge_gds.py  Stream the routed DEF out with the cells' layouts
# ============================================================================
import argparse
import sys

import klayout.db as db


def read_def(def_file, lef_files, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = map_file
    config.read_lef_with_def = False
    config.produce_lef_pins = True
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def lef_macros(lef_files):
    names = set()
    for lef_file in lef_files:
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def replace_cells(layout, gds_files):
    """Give every cell of the DEF the drawn layout of its master."""
    replaced = set()
    for gds_file in gds_files:
        library = db.Layout()
        library.read(gds_file)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or source.name in replaced:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)
    return replaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lef, arguments.map)
    top = layout.top_cell()
    # Vias are drawn by the DEF itself, only the LEF macros need a layout
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    masters &= lef_macros(arguments.lef)
    replaced = replace_cells(layout, arguments.gds)

    # A master without a drawn layout would leave only its LEF abstract
    missing = sorted(masters - replaced)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} masters: {' '.join(missing[:20])}",
              file=sys.stderr)
        return 1

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)
    print(f"merge_gds: {top.name} with {len(masters)} masters written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
