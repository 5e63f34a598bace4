#!/usr/bin/env python3
# Repeated shapes and instances in GDS files

import argparse
import collections
import os
import sys

import klayout.db as db

LISTED = 5


class RepeatError(Exception):
    pass


def say(text):
    print(f"repeats: {text}", flush=True)


# Path with its points in the order that sorts first
def path_key(path):
    spine = tuple((point.x, point.y) for point in path.each_point())
    forward = (spine, path.bgn_ext, path.end_ext)
    backward = (tuple(reversed(spine)), path.end_ext, path.bgn_ext)
    return "path", path.width, path.round, min(forward, backward)


# Shapes are compared by geometry alone, so that two equal shapes with
# different net names count as a repeat too
def shape_key(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return "polygon", shape.polygon
    if shape.is_path():
        return path_key(shape.path)
    if shape.is_text():
        return "text", shape.text
    raise RepeatError(f"shape of unknown kind {shape}")


def surplus(counter):
    return sum(count - 1 for count in counter.values() if count > 1)


def count_repeats(layout, names):
    layers = list(layout.layer_indexes())
    totals = [0, 0]
    repeats = {}
    for cell in layout.each_cell():
        if names and cell.name not in names:
            continue
        shapes = 0
        for layer in layers:
            counter = collections.Counter(shape_key(shape) for shape in cell.shapes(layer).each())
            totals[0] += sum(counter.values())
            shapes += surplus(counter)
        counter = collections.Counter(instance.cell_inst for instance in cell.each_inst())
        totals[1] += sum(counter.values())
        instances = surplus(counter)
        if shapes or instances:
            repeats[cell.name] = (shapes, instances)
    return totals, repeats


def check(path, names):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RepeatError(f"missing or empty file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RepeatError(f"{path} does not read: {error}")
    if layout.cells() == 0:
        raise RepeatError(f"{path} has no cells")
    missing = sorted(set(names) - {cell.name for cell in layout.each_cell()})
    if missing:
        raise RepeatError(f"{path} has no cell {', '.join(missing)}")
    (shapes, instances), repeats = count_repeats(layout, names)
    name = os.path.basename(path)
    judged = len(names) if names else layout.cells()
    if not repeats:
        say(f"{name}: {judged} cells, {shapes} shapes, {instances} instances, none repeated")
        return True
    repeated = [sum(counts[index] for counts in repeats.values()) for index in (0, 1)]
    say(f"FAIL {name}: {len(repeats)} of {judged} cells hold repeats "
        f"(shapes {repeated[0]}, instances {repeated[1]})")
    for cell in sorted(repeats, key=lambda cell: (-sum(repeats[cell]), cell))[:LISTED]:
        say(f"  {cell}: shapes {repeats[cell][0]}, instances {repeats[cell][1]}")
    if len(repeats) > LISTED:
        say(f"  and {len(repeats) - LISTED} cells more")
    return False


def main():
    parser = argparse.ArgumentParser(description="fail on a cell that holds a shape or an instance twice")
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--cell", action="append", default=[],
                        help="judge only this cell, which must exist (repeatable)")
    arguments = parser.parse_args()
    passed = True
    try:
        for path in arguments.gds:
            passed = check(path, arguments.cell) and passed
    except RepeatError as error:
        say(f"FAIL {error}")
        return 1
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
