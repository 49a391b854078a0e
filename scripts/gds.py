#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell and macro layouts merged in."""
import argparse
import os
import re
import sys

import pya


def technology(template, lefs, def_dir, out):
    # KLayout resolves the LEF names of a technology relative to the DEF's folder, and a DEF
    # streamed with a LEF it cannot find loses its vias with a warning only.
    text = open(template).read()
    names = "".join(f"<lef-files>{os.path.relpath(os.path.realpath(lef), os.path.realpath(def_dir))}</lef-files>"
                    for lef in lefs)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", names, text, flags=re.S)
    if count != 1:
        raise SystemExit(f"error: {template}: expected one lef-files entry, found {count}")
    with open(out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def_dir = os.path.dirname(os.path.abspath(args.def_file))
    lyt = os.path.join(def_dir, "klayout.lyt")
    technology(args.lyt, args.lef, def_dir, lyt)

    tech = pya.Technology()
    tech.load(lyt)
    layout = pya.Layout()
    layout.read(args.def_file, tech.load_layout_options)
    top_index = layout.cell(args.top).cell_index()

    # Cell abstracts from the LEFs are emptied and replaced by the kit's layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    final = pya.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = []
    for cell in final.each_cell():
        if cell.is_empty():
            errors.append(f"cell {cell.name} has no layout")
        elif cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")
    via_cells = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
    if via_cells == 0:
        errors.append("no via cells: the LEF vias were not found")
    if errors:
        for line in errors:
            print(f"error: {line}")
        sys.exit(1)

    final.write(args.out)
    print(f"{args.out}: {sum(1 for _ in final.each_cell())} cells, {via_cells} via cells")


if __name__ == "__main__":
    main()
