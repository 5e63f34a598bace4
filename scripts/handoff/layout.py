# DEF reader for the die, the pins and the placed instances

import os
import re


class LayoutError(Exception):
    pass


def read_def(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise LayoutError(f"DEF {path} is missing or empty")
    layout = {"unit": None, "die": None, "pins": {}, "instances": {}, "wires": {}}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "SPECIALNETS" and words[0] != "END":
                if words[0] == "-":
                    net = words[1]
                special_wire(layout, net, line)
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["unit"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(numbers[:4])
            elif words[0] in ("PINS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    store(layout, section, statement)
                    statement = []
    if not layout["unit"] or not layout["die"]:
        raise LayoutError(f"DEF {path} has no units or die area")
    unit = layout["unit"]
    layout["die"] = tuple(value / unit for value in layout["die"])
    for pin in layout["pins"].values():
        pin["shapes"] = [(layer, *(value / unit for value in box)) for layer, box in pin["shapes"]]
    for instance in layout["instances"].values():
        instance["at"] = tuple(value / unit for value in instance["at"])
    for shapes in layout["wires"].values():
        shapes[:] = [(layer, *(value / unit for value in box)) for layer, box in shapes]
    if not layout["pins"]:
        raise LayoutError(f"DEF {path} has no pins")
    return layout


# Upright or level TopMetal1 segment of a special net as a rectangle
# Special wires end at their points, with no extension.
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(TopMetal1)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                     r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def special_wire(layout, net, line):
    match = SEGMENT.search(line)
    if not match or net is None:
        return
    layer, width = match.group(1), int(match.group(2))
    x1, y1 = int(match.group(3)), int(match.group(4))
    x2 = x1 if match.group(5) == "*" else int(match.group(5))
    y2 = y1 if match.group(6) == "*" else int(match.group(6))
    if x1 != x2 and y1 != y2:
        raise LayoutError(f"special wire of {net} on {layer} is not upright or level")
    half = width // 2
    if x1 == x2:
        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    else:
        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    layout["wires"].setdefault(net, []).append((layer, box))


# Every TopMetal1 shape of a supply net: its pins and its special wires
def supply_shapes(layout, net):
    shapes = {(shape[0], *(round(value, 3) for value in shape[1:]))
              for shape in layout["pins"].get(net, {}).get("shapes", []) + layout["wires"].get(net, [])
              if shape[0] == "TopMetal1"}
    return sorted(shapes)


# One pin with its ports, or one component with its place
def store(layout, section, words):
    if words[0] != "-":
        raise LayoutError(f"unparsed {section} statement: {' '.join(words[:8])}")
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        at = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                at = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        if at is not None:
            layout["instances"][name] = {"master": master, "at": at, "orientation": orientation}
        return
    name = words[1]
    pin = {"use": None, "direction": None, "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            pending.append((words[index + 1], numbers))
            index += 9
            continue
        elif word in ("PLACED", "FIXED"):
            x, y = int(words[index + 2]), int(words[index + 3])
            if words[index + 5] != "N":
                raise LayoutError(f"pin {name} is placed {words[index + 5]}, which is not read")
            for layer, (x1, y1, x2, y2) in pending:
                pin["shapes"].append((layer, (x + x1, y + y1, x + x2, y + y2)))
            pending = []
        index += 1
    if pending:
        raise LayoutError(f"pin {name} has shapes without a place")
    layout["pins"][name] = pin


# Edge of the die that a shape touches, or the nearest one
def edge(die, shape):
    _, x1, y1, x2, y2 = shape
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(distances, key=distances.get)
