#!/usr/bin/env python3
# TopMetal2 shapes and wide-line spacing

import argparse
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_NAME = "TopMetal2.drawing"
RULE_KEYS = ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")


class CheckError(Exception):
    pass


def say(text):
    print(f"tm2: {text}", flush=True)


# Find the layer and datatype of TopMetal2 in the kit's layer properties
def layer_of(properties_path, name):
    if not os.path.isfile(properties_path):
        raise CheckError(f"layer properties {properties_path} are missing")
    try:
        root = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"layer properties {properties_path} do not read: {error}")
    for entry in root.iter("properties"):
        if (entry.findtext("name") or "").strip() == name:
            source = (entry.findtext("source") or "").strip()
            try:
                layer, datatype = (int(part) for part in source.split("@")[0].split("/"))
            except ValueError:
                raise CheckError(f"{name} has the source '{source}', which is no layer/datatype")
            return layer, datatype
    raise CheckError(f"{properties_path} has no layer {name}")


# Read the rule's space, width and parallel run in um from the kit's rule values
def rule_values(rules_path):
    if not os.path.isfile(rules_path):
        raise CheckError(f"rule values {rules_path} are missing")
    try:
        with open(rules_path) as handle:
            rules = json.load(handle)["drc_rules"]
        return tuple(float(rules[key]) for key in RULE_KEYS)
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{rules_path} lacks a value of {', '.join(RULE_KEYS)}: {error}")


def read_layout(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"layout {path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"layout {path} does not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"layout {path} has {len(tops)} top cells")
    return layout, tops[0]


def box_text(box, unit):
    return f"({box.left * unit:.3f}, {box.bottom * unit:.3f}) to ({box.right * unit:.3f}, {box.top * unit:.3f})"


def check(name, path, layer, rule, report):
    space, width, run = rule
    layout, top = read_layout(path)
    unit = layout.dbu
    say(f"{name}: read {path}, top cell {top.name}")
    print(f"layout {name} {path} top {top.name}", file=report)

    # List every TopMetal2 shape
    index = layout.find_layer(*layer)
    shapes = 0
    region = db.Region()
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                box = shape.bbox().transformed(iterator.trans())
                print(f"shape {name} {layout.cell(iterator.cell_index()).name} {box_text(box, unit)}", file=report)
                shapes += 1
            iterator.next()
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
    say(f"{name}: {shapes} TopMetal2 shapes on {layer[0]}/{layer[1]}")

    # Keep the parts of lines wider than the rule's width
    half = int(round(width / 2 / unit))
    wide = region.sized(-half).sized(half)
    say(f"{name}: {wide.count()} merged parts wider than {width:g} um")

    # Space between a wide part and any TopMetal2 along more than the run
    # Shielding is off, because every wide part lies on a TopMetal2 edge of
    # its own, which would otherwise hide it. Two wide lines then show as
    # two edge pairs with the edges swapped, which are counted once.
    pairs = region.separation_check(wide, int(round(space / unit)), False, db.Region.Euclidian,
                                    None, int(round(run / unit)) + 1, None, False)
    count = 0
    seen = set()
    for pair in pairs.each():
        key = tuple(sorted((str(pair.first.bbox()), str(pair.second.bbox()))))
        if key in seen:
            continue
        seen.add(key)
        count += 1
        text = f"{box_text(pair.first.bbox(), unit)} and {box_text(pair.second.bbox(), unit)}, {pair.distance() * unit:.3f} um apart"
        print(f"pair {name} {text}", file=report)
        say(f"{name}: TM2.bR broken by the edges {text}")
    say(f"{name}: {count} pairs closer than {space:g} um along more than {run:g} um")
    return count


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 shapes and the TM2.bR spacing of layouts")
    parser.add_argument("layouts", nargs="+", help="NAME=GDS")
    parser.add_argument("--properties", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--rules", required=True, help="the kit's rule values (.json)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        layer = layer_of(arguments.properties, LAYER_NAME)
        rule = rule_values(arguments.rules)
        say(f"{LAYER_NAME} is {layer[0]}/{layer[1]}; TM2.bR: {rule[0]:g} um between lines "
            f"where one is wider than {rule[1]:g} um and they run side by side for over {rule[2]:g} um")
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        total = 0
        with open(arguments.report, "w") as report:
            for item in arguments.layouts:
                if "=" not in item:
                    raise CheckError(f"layout '{item}' is not NAME=GDS")
                name, path = item.split("=", 1)
                total += check(name, path, layer, rule, report)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    if total:
        say(f"FAIL {total} pairs break TM2.bR (report {arguments.report})")
        return 1
    say(f"PASS no pair breaks TM2.bR (report {arguments.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
