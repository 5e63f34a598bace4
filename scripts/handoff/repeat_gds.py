#!/usr/bin/env python3
# GDS copies with one element repeated

import argparse
import os
import sys

import klayout.db as db


def say(text):
    print(f"repeat: {text}", flush=True)


def first_shape(layout, cell, kinds):
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(kinds):
            return shape
    raise SystemExit(f"repeat: cell {cell.name} has no shape of the kind asked for")


def write(layout, path, what):
    layout.write(path)
    say(f"wrote {path} with {what} twice")


def main():
    parser = argparse.ArgumentParser(description="write copies of a GDS whose top cell holds one element twice")
    parser.add_argument("gds")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.top_cell()
    stem = os.path.join(arguments.folder, os.path.splitext(os.path.basename(arguments.gds))[0])

    # Repeat a wire, a label and an instance, one in each copy
    wires = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    for kinds, name in ((wires, "shape"), (db.Shapes.STexts, "label")):
        original = first_shape(layout, cell, kinds)
        info = layout.get_info(original.layer)
        copy = original.shapes().insert(original)
        write(layout, f"{stem}_{name}.gds", f"{original} on {info.layer}/{info.datatype}")
        copy.shapes().erase(copy)

    original = next(iter(cell.each_inst()), None)
    if original is None:
        raise SystemExit(f"repeat: cell {cell.name} has no instance")
    copy = cell.insert(original.cell_inst, original.prop_id)
    write(layout, f"{stem}_instance.gds", f"the instance of {layout.cell(original.cell_index).name} at {original.trans}")
    copy.delete()
    return 0


if __name__ == "__main__":
    sys.exit(main())
