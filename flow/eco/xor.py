#!/usr/bin/env python3
"""XOR of two GDS files layer by layer, failing on any non-routing difference."""

import argparse
import sys
import time

import klayout.db as db

# Layers that a metal-only change may redraw
ROUTING = {
    (8, 0): "Metal1", (10, 0): "Metal2", (30, 0): "Metal3", (50, 0): "Metal4", (67, 0): "Metal5",
    (19, 0): "Via1", (29, 0): "Via2", (49, 0): "Via3", (66, 0): "Via4",
}
ACTIV = (1, 0)


def load(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"xor: {path} has {len(layout.top_cells())} top cells, not 1")
    return layout


def layers_of(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def region(layout, layer, store):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def compare(old_path, new_path, report_path):
    started = time.time()
    old = load(old_path)
    new = load(new_path)
    if old.dbu != new.dbu:
        sys.exit(f"xor: database units differ ({old.dbu} against {new.dbu})")
    if old.top_cell().name != new.top_cell().name:
        sys.exit(f"xor: top cells differ ({old.top_cell().name} against {new.top_cell().name})")
    store = db.DeepShapeStore()
    store.threads = 4
    rows = []
    failures = 0
    for layer in sorted(layers_of(old) | layers_of(new)):
        before = region(old, layer, store)
        after = region(new, layer, store)
        difference = before ^ after
        count = difference.count()
        area = difference.area() * old.dbu * old.dbu
        kind = "routing" if layer in ROUTING else "base"
        name = ROUTING.get(layer, "")
        rows.append((layer, name, kind, before.count(), after.count(), count, area))
        print(f"xor: {layer[0]}/{layer[1]} {name or kind}: {count} shapes differ, {area:.3f} um2")
        if kind == "base" and count:
            failures += count

    # Record every layer's figures
    with open(report_path, "w") as handle:
        handle.write("layer\tname\tkind\tshapes_old\tshapes_new\txor_shapes\txor_area_um2\n")
        for layer, name, kind, before, after, count, area in rows:
            handle.write(f"{layer[0]}/{layer[1]}\t{name}\t{kind}\t{before}\t{after}\t{count}\t{area:.3f}\n")
    base = sum(1 for row in rows if row[2] == "base")
    print(f"xor: {base} non-routing and {len(rows) - base} routing layers compared in {time.time() - started:.0f} s")
    if failures:
        print(f"xor: FAIL {failures} shapes differ on non-routing layers")
        return 1
    print("xor: PASS every non-routing layer is equal")
    return 0


def plant(source, target):
    layout = load(source)
    top = layout.top_cell()
    index = layout.find_layer(*ACTIV)
    if index is None:
        index = layout.layer(*ACTIV)
    box = top.bbox()
    centre = box.center()
    top.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000))
    layout.write(target)
    print(f"xor: planted one Activ shape at ({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f}) in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old")
    parser.add_argument("--new")
    parser.add_argument("--report")
    parser.add_argument("--plant", nargs=2, metavar=("SOURCE", "TARGET"))
    arguments = parser.parse_args()
    if arguments.plant:
        plant(*arguments.plant)
        return 0
    if not (arguments.old and arguments.new and arguments.report):
        parser.error("--old, --new and --report are needed")
    return compare(arguments.old, arguments.new, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
