#!/usr/bin/env python3
# Strict antenna check of a GDS

import argparse
import collections
import csv
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Edits that turn the kit's deck into the strict one
# Every gate is judged against the limit without a diode, and the metal of
# a layer counts unless a diffusion of at least 0.16 um2 (a diode or a
# driver) is joined to the gate by that layer or a lower one. The kit's
# deck lets a driver that only a higher metal joins protect every layer.
DECK_EDITS = [
    ("no gate has a diode of its own",
     re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    ("diffusion evaluated at every layer",
     re.escape("{ var =>"), '{ "d" => diode, var =>'),
    ("layer free once a diffusion is joined",
     re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR_LINE = r"^ *script_dir = .*$"

# Rules of the deck, in the order of the layers
METAL_RULES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_RULES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
RULES = [f"Ant.b_{name}" for name in METAL_RULES] + [f"Ant.d_{name}" for name in VIA_RULES] \
    + [f"Ant.e_{name}" for name in METAL_RULES] + [f"Ant.f_{name}" for name in VIA_RULES] \
    + ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
LAST_LOG_LINE = "Executing rule Ant.i"

# Kit limits of the cumulative metal and via ratios without a diode
METAL_LIMIT = 200.0
VIA_LIMIT = 20.0

# Drawing layers of the metals, and a free layer for each to tag port nets
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
DECK_METALS = {"Metal1": "metal1_drw", "Metal2": "metal2_drw", "Metal3": "metal3_drw", "Metal4": "metal4_drw",
               "Metal5": "metal5_drw", "TopMetal1": "topmetal1_drw", "TopMetal2": "topmetal2_drw"}
TAG_LAYERS = {name: 250 + index for index, name in enumerate(METAL_LAYERS)}

# Each tag is 0.02 um wide and 0.005 um long for each step of its index,
# so its area names the port (1e-4 um2 a step)
TAG_WIDTH = 0.02
TAG_STEP = 0.005
TAG_AREA = TAG_WIDTH * TAG_STEP


class CheckError(Exception):
    pass


def say(text):
    print(f"antenna: {text}", flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


# Deck

def write_strict_deck(kit_deck, path, report_from, port_tags=False):
    text = open(need_file(kit_deck, "kit deck")).read()
    edits = list(DECK_EDITS)
    if report_from < 1.0:
        edits += [("metal ratios marked from a share of the limit",
                   re.escape("drc_rules['Ant_b'].to_f"), f"{METAL_LIMIT * report_from:g}"),
                  ("via ratios marked from a share of the limit",
                   re.escape("drc_rules['Ant_d'].to_f"), f"{VIA_LIMIT * report_from:g}")]
    if port_tags:
        edits += port_tag_edits()
    for purpose, pattern, replacement in edits:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            raise CheckError(f"deck edit '{purpose}' matched {count} times, not once")
    deck_folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(SCRIPT_DIR_LINE, f"script_dir = '{deck_folder}'", text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"the deck's script_dir line matched {count} times, not once")
    needles = ['"d" => diode', "area(d) > 0.16 ? 0 : area(", "put('has_diode', 0)"]
    if port_tags:
        needles += ["+ diode_presence + port_tags)", "|| value('port') > 0"]
    for needle in needles:
        if needle not in text:
            raise CheckError(f"the strict deck lacks '{needle}'")
    with open(path, "w") as stream:
        stream.write(text)
    say(f"strict deck written to {path}, {len(edits) + 1} edits applied")


def port_tag_edits():
    # Join each tag layer to its metal only after the last ratio is taken,
    # so that the tags change no ratio, and mark every tagged gate at any
    # ratio
    lines = ["# Port tags"]
    names = []
    for metal, layer in TAG_LAYERS.items():
        name = f"port_tag_{DECK_METALS[metal]}"
        lines += [f"{name} = get_polygons({layer}, 0)", f"connect({DECK_METALS[metal]}, {name})"]
        names.append(name)
    pairs = ", ".join(f"'t{index}' => {name}" for index, name in enumerate(names))
    total = " + ".join(f"area(t{index})" for index in range(len(names)))
    lines += [f'port_tags = evaluate_nets(gate, {{ {pairs} }}, "put(\'port\', {total})")', ""]
    base = "ar_all_layers = (antenna_ratios.values.reduce(:+) + diode_presence).merged_props"
    return [("tagged port nets evaluated",
             re.escape(base), "\n".join(lines) + base.replace("+ diode_presence)", "+ diode_presence + port_tags)")),
            ("tagged gates marked at any ratio",
             re.escape("value('#{ratio}') >= #{ant_b_ratio})"),
             "(value('#{ratio}') >= #{ant_b_ratio} || value('port') > 0))")]


def run_klayout(deck, gds, top, report, log, threads, timeout):
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    say("running " + " ".join(command))
    output_path = log + ".out"
    started = time.time()
    with open(output_path, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
        last_note = started
        while process.poll() is None:
            time.sleep(5)
            now = time.time()
            if now - started > timeout:
                process.kill()
                process.wait()
                raise CheckError(f"KLayout timed out after {timeout} s")
            if now - last_note >= 300:
                last_note = now
                say(f"{now - started:.0f} s, {last_line(output_path)}")
    elapsed = time.time() - started
    say(f"KLayout ended with exit code {process.returncode} after {elapsed:.0f} s")
    if process.returncode != 0:
        raise CheckError(f"KLayout exited with {process.returncode}: {last_line(output_path)}")
    text = open(output_path, errors="replace").read()
    for pattern in (r"^ERROR", r"\bError\b.*\bin\b", r"undefined method", r"No such file"):
        found = re.search(pattern, text, flags=re.MULTILINE)
        if found:
            raise CheckError(f"KLayout printed '{found.group(0)}'")
    if LAST_LOG_LINE not in text:
        raise CheckError("the deck stopped before its last rule")
    polygons = re.search(r"Total no\. of polygons in the design is (\d+)", text)
    if not polygons or int(polygons.group(1)) == 0:
        raise CheckError(f"the deck read no polygons from {gds} (top cell {top})")
    say(f"deck read {int(polygons.group(1)):,} polygons")
    return elapsed


def last_line(path):
    try:
        lines = open(path, errors="replace").read().strip().splitlines()
    except OSError:
        return "no output"
    return lines[-1][-160:] if lines else "no output"


# Report

VALUE_PATTERN = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON_PATTERN = re.compile(r"^polygon: \((.*)\)$")


def read_report(path):
    import klayout.db as db
    try:
        root = ElementTree.parse(need_file(path, "report")).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} does not parse: {error}")
    categories = {element.findtext("name") for element in root.iter("category")
                  if element.findtext("name")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise CheckError(f"report lacks the rules {', '.join(missing)}")
    placements = cell_placements(root)
    markers = []
    for item in root.find("items") if root.find("items") is not None else []:
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        if item.findtext("variant"):
            cell += ":" + item.findtext("variant")
        if cell not in placements:
            raise CheckError(f"report item in unknown cell {cell!r}")
        if rule not in RULES:
            raise CheckError(f"report item of unknown rule {rule!r}")
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = POLYGON_PATTERN.match(text)
            number = VALUE_PATTERN.match(text)
            if shape:
                polygon = [db.DPoint(*(float(part) for part in point.split(",")))
                           for point in shape.group(1).split(";")]
            elif number:
                ratios[number.group(1)] = float(number.group(2))
            else:
                raise CheckError(f"report value does not parse: {text[:80]}")
        if polygon is None:
            raise CheckError(f"report item of {rule} has no polygon")

        # Give every placement of the item's cell a marker in the top's coordinates
        for placement in placements[cell]:
            points = [placement * point for point in polygon]
            markers.append({"rule": rule, "polygon": [(point.x, point.y) for point in points],
                            "ratios": ratios})
    return markers


def cell_placements(root):
    import klayout.db as db
    references = {}
    for cell in root.find("cells") if root.find("cells") is not None else []:
        name = cell.findtext("name", "")
        if cell.findtext("variant"):
            name += ":" + cell.findtext("variant")
        references[name] = [(ref.findtext("parent", ""), db.DCplxTrans.from_s(ref.findtext("trans", "")))
                            for ref in cell.iter("ref")]
    placements = {}

    def place(name, depth=0):
        if name not in placements:
            if depth > 50 or name not in references:
                raise CheckError(f"report cell {name!r} has no placement in the top")
            if not references[name]:
                placements[name] = [db.DCplxTrans()]
            else:
                placements[name] = [outer * trans for parent, trans in references[name]
                                    for outer in place(parent, depth + 1)]
        return placements[name]

    for name in references:
        place(name)
    return placements


def gate_key(polygon):
    return tuple(sorted(polygon))


def summarize_gates(markers):
    gates = {}
    for marker in markers:
        key = gate_key(marker["polygon"])
        gate = gates.setdefault(key, {"polygon": marker["polygon"], "rules": set(), "ratios": {}})
        gate["rules"].add(marker["rule"])
        gate["ratios"].update(marker["ratios"])
    for gate in gates.values():
        ratios = gate["ratios"]
        if all(name in ratios for name in METAL_RATIOS + VIA_RATIOS):
            gate["metal"] = sum(ratios[name] for name in METAL_RATIOS)
            gate["via"] = sum(ratios[name] for name in VIA_RATIOS)
        elif gate["rules"] & set(ratio_rules()):
            raise CheckError(f"a gate marker of {sorted(gate['rules'])[0]} lacks its layer ratios")
        else:
            gate["metal"] = gate["via"] = math.inf
        xs = [point[0] for point in gate["polygon"]]
        ys = [point[1] for point in gate["polygon"]]
        gate["x"] = (min(xs) + max(xs)) / 2
        gate["y"] = (min(ys) + max(ys)) / 2
        gate["first"] = min(gate["rules"], key=rule_order)
        # Gates in one piece of a net at every layer carry the same ratios,
        # and the same port tag
        gate["piece"] = tuple(round(ratios.get(name, 0.0), 6) for name in METAL_RATIOS + VIA_RATIOS + ["port"])
    return list(gates.values())


def ratio_rules():
    return [rule for rule in RULES if rule[:6] in ("Ant.b_", "Ant.d_", "Ant.e_", "Ant.f_")]


def rule_order(rule):
    return RULES.index(rule)


def over_bar(gate, bar):
    if gate["first"].startswith(("Ant.b_", "Ant.d_")):
        return gate["metal"] >= bar or gate["via"] >= VIA_LIMIT
    return True


# Layout views

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        in_port = False
        for line in open(need_file(path, "LEF")):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT" and layer == "Metal1":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif in_port and words[0] == "END":
                in_port = False
            elif words[0] == "END":
                pin = None
    return macros


def read_def(path):
    design = {"components": {}, "nets": {}, "pin_nets": {}, "ports": {}, "die": None, "units": None}
    section = None
    words_so_far = []
    net = None
    for line in open(need_file(path, "DEF")):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section in ("COMPONENTS", "PINS"):
            words_so_far = words if words[0] == "-" else words_so_far + words
            if words_so_far[-1] == ";":
                (add_component if section == "COMPONENTS" else add_port)(design, words_so_far)
        elif words[0] == "-":
            net = words[1]
            design["nets"][net] = []
            net = add_connections(design, net, words[2:])
        elif net is not None:
            net = add_connections(design, net, words)
    if not design["units"] or not design["die"] or not design["components"] or not design["nets"]:
        raise CheckError(f"DEF {path} lacks units, die area, components or nets")
    return design


def add_component(design, words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
            design["components"][words[1]] = {"master": words[2], "x": float(words[index + 2]),
                                              "y": float(words[index + 3]), "orient": words[index + 5]}
            return
    design["components"][words[1]] = {"master": words[2], "x": None, "y": None, "orient": None}


def add_port(design, words):
    port = {"net": None, "direction": None, "use": None, "shapes": []}
    rects = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("NET", "DIRECTION", "USE"):
            port[word.lower()] = words[index + 1]
            index += 2
        elif word == "LAYER":
            numbers = [float(value) for value in words[index + 2:index + 10] if re.match(r"^-?\d+$", value)]
            if len(numbers) != 4:
                raise CheckError(f"pin {words[1]}: layer shape does not parse")
            rects.append((words[index + 1], numbers))
            index += 2
        elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            for layer, (x0, y0, x1, y1) in rects:
                port["shapes"].append({"layer": layer, "rect": (x0, y0, x1, y1), "origin": (x, y),
                                       "orient": orient})
            rects = []
            index += 6
        else:
            index += 1
    design["ports"][words[1]] = port


def add_connections(design, net, words):
    index = 0
    while index < len(words):
        if words[index] in ("+", ";"):
            return None
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            instance, pin = words[index + 1], words[index + 2]
            design["nets"][net].append((instance, pin))
            if instance == "PIN":
                design["pin_nets"][pin] = net
            index += 4
        else:
            raise CheckError(f"net {net}: connection does not parse at '{' '.join(words[index:index + 4])}'")
    return net


ORIENT_SWAPS = {"E", "W", "FE", "FW"}


class Placement:
    """Instances of one level, with their outlines and pin shapes in um."""

    BIN = 20.0

    def __init__(self, design, macros, origin=(0.0, 0.0)):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net
        units = design["units"]
        self.bins = collections.defaultdict(list)
        self.boxes = {}
        for name, component in design["components"].items():
            macro = macros.get(component["master"])
            if macro is None or component["x"] is None:
                continue
            width, height = macro["size"]
            if component["orient"] in ORIENT_SWAPS:
                width, height = height, width
            x0 = component["x"] / units + origin[0]
            y0 = component["y"] / units + origin[1]
            box = (x0, y0, x0 + width, y0 + height)
            self.boxes[name] = box
            for bin_x in range(int(box[0] // self.BIN), int(box[2] // self.BIN) + 1):
                for bin_y in range(int(box[1] // self.BIN), int(box[3] // self.BIN) + 1):
                    self.bins[(bin_x, bin_y)].append(name)

    def instance_at(self, x, y):
        for name in self.bins.get((int(x // self.BIN), int(y // self.BIN)), []):
            box = self.boxes[name]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return name
        return None

    def master(self, name):
        return self.design["components"][name]["master"]

    def pin_shapes(self, name, pin):
        component = self.design["components"][name]
        width, height = self.macros[component["master"]]["size"]
        box = self.boxes[name]
        for rect in self.macros[component["master"]]["pins"][pin]["rects"]:
            corners = [orient_point(component["orient"], x, y, width, height)
                       for x in rect[0::2] for y in rect[1::2]]
            xs = [corner[0] for corner in corners]
            ys = [corner[1] for corner in corners]
            yield (box[0] + min(xs), box[1] + min(ys), box[0] + max(xs), box[1] + max(ys))

    def local_point(self, name, x, y):
        component = self.design["components"][name]
        width, height = self.macros[component["master"]]["size"]
        box = self.boxes[name]
        return orient_point(component["orient"], x - box[0], y - box[1], width, height)

    def nearest_input(self, name, x, y):
        best = None
        for pin, view in self.macros[self.master(name)]["pins"].items():
            if view["direction"] != "INPUT" or not view["rects"]:
                continue
            distance = min(rect_distance(rect, x, y) for rect in self.pin_shapes(name, pin))
            if best is None or distance < best[0]:
                best = (distance, pin)
        return best[1] if best else None


def orient_point(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    raise CheckError(f"orientation {orient} is not handled")


def rect_distance(rect, x, y):
    dx = max(rect[0] - x, 0.0, x - rect[2])
    dy = max(rect[1] - y, 0.0, y - rect[3])
    return math.hypot(dx, dy)


class CellGates:
    """Gates of each standard cell and the pin that each one hangs on."""

    def __init__(self, gds):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.read(need_file(gds, "cell GDS"))
        self.cells = {}

    def gates(self, master):
        if master not in self.cells:
            self.cells[master] = self.extract(master)
        return self.cells[master]

    def extract(self, master):
        db = self.db
        layout = self.layout
        cell = layout.cell(master)
        if cell is None:
            raise CheckError(f"no cell {master} in the cell GDS")

        # Join poly, contacts and Metal1, named by the pin labels
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        poly = netlist.make_layer(layout.layer(5, 0), "poly")
        active = netlist.make_layer(layout.layer(1, 0), "active")
        contact = netlist.make_layer(layout.layer(6, 0), "contact")
        metal1 = netlist.make_layer(layout.layer(8, 0), "metal1")
        label = netlist.make_text_layer(layout.layer(8, 25), "label")
        for layer in (poly, contact, metal1):
            netlist.connect(layer)
        netlist.connect(poly, contact)
        netlist.connect(contact, metal1)
        netlist.connect(metal1, label)
        netlist.extract_netlist()

        gates = []
        for polygon in (poly & active).each():
            center = polygon.bbox().center()
            net = netlist.probe_net(poly, db.Point(center.x, center.y))
            gates.append((net.name if net is not None else "", polygon.to_dtype(layout.dbu)))
        return gates

    def pin_at(self, master, x, y):
        point = self.db.DPoint(x, y)
        for pin, polygon in self.gates(master):
            if polygon.inside(point):
                return pin
        return None


# Net of each gate

def locate(gates, top_name, top, partition_name, partition, partition_instance, cells):
    for gate in gates:
        level, placement = top_name, top
        instance = top.instance_at(gate["x"], gate["y"])
        if instance is not None and instance == partition_instance and partition is not None:
            level, placement = partition_name, partition
            instance = partition.instance_at(gate["x"], gate["y"])
        gate.update({"level": level, "instance": instance or "", "pin": "", "net": "", "guessed": False})
        if not instance or not placement.master(instance).startswith("sg13g2_"):
            continue
        master = placement.master(instance)
        pin = cells.pin_at(master, *placement.local_point(instance, gate["x"], gate["y"]))
        inputs = [name for name, view in placement.macros[master]["pins"].items() if view["direction"] == "INPUT"]
        if pin not in inputs:
            pin = placement.nearest_input(instance, gate["x"], gate["y"])
            gate["guessed"] = True
        if pin:
            gate["pin"] = pin
            gate["net"] = placement.net_of.get((instance, pin), "")


def group_nets(gates, designs, top_name, partition_name, partition_instance):
    top_net_of = {connection: net for net, connections in designs[top_name]["nets"].items()
                  for connection in connections if connection[0] == partition_instance}

    # Gates of one piece must name one net, else a pin guess was wrong
    pieces = collections.defaultdict(set)
    for gate in gates:
        pieces[gate["piece"]].add((gate["level"], gate["net"]))
    split = sum(1 for names in pieces.values() if len(names) > 1)

    groups = collections.defaultdict(list)
    for gate in gates:
        key = (gate["level"], gate["net"]) if gate["net"] else (gate["level"], gate["instance"], gate["piece"])
        groups[key].append(gate)
    nets = []
    for key, members in groups.items():
        level = members[0]["level"]
        design = designs[level]
        name = members[0]["net"] or f"inside {members[0]['instance'] or 'no instance'}"
        connections = design["nets"].get(members[0]["net"], [])
        boundary, across = [], []
        for instance, pin in connections:
            if level == top_name and instance == partition_instance:
                boundary.append(f"{instance}/{pin}")
                across.append(designs[partition_name]["pin_nets"].get(pin, "?") if partition_name in designs else "?")
            elif instance == "PIN":
                boundary.append(f"PIN/{pin}")
                if level != top_name:
                    across.append(top_net_of.get((partition_instance, pin), "?"))
        diodes = [instance for instance, _ in connections
                  if design["components"].get(instance, {}).get("master") == "sg13g2_antennanp"]
        worst = max(members, key=lambda gate: (gate["metal"], gate["via"]))
        nets.append({
            "level": level, "net": name, "gates": len(members),
            "metal": worst["metal"], "via": worst["via"], "x": worst["x"], "y": worst["y"],
            "first": min((gate["first"] for gate in members), key=rule_order),
            "pins": sorted({f"{gate['instance']}/{gate['pin']}" for gate in members if gate["pin"]}),
            "boundary": boundary, "across": across, "diodes": diodes,
            "over": any(gate["over"] for gate in members),
        })
    nets.sort(key=lambda net: (-net["metal"], -net["via"], net["net"]))
    return nets, split


# Results

def write_results(out, markers, gates, nets, split, bar, elapsed):
    counts = collections.Counter(marker["rule"] for marker in markers)
    over = [net for net in nets if net["over"]]
    band = [net for net in nets if not net["over"]]
    with open(os.path.join(out, "nets.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "net", "metal_ratio", "via_ratio", "first_rule", "gates", "x_um", "y_um",
                         "boundary_pins", "net_across", "diodes", "gate_pins"])
        for net in nets:
            writer.writerow([net["level"], net["net"], f"{net['metal']:.1f}", f"{net['via']:.2f}", net["first"],
                             net["gates"], f"{net['x']:.2f}", f"{net['y']:.2f}", " ".join(net["boundary"]),
                             " ".join(net["across"]), " ".join(net["diodes"]), " ".join(net["pins"])])
    lines = [f"deck run time: {elapsed:.0f} s",
             f"markers: {len(markers)} on {len(gates)} gates of {len(nets)} nets",
             f"bar: metal ratio {bar:g}, via ratio {VIA_LIMIT:g}",
             f"nets at or over the bar: {len(over)}",
             f"nets marked by the deck but under the bar: {len(band)}",
             f"gates whose pin was taken as the nearest input: {sum(gate['guessed'] for gate in gates)}",
             f"pieces whose gates map to more than one net: {split}",
             "markers by rule:"]
    lines += [f"  {rule:18s} {counts[rule]}" for rule in RULES if counts[rule]]
    lines.append("nets, worst first: level, net, metal ratio, via ratio, first rule, gates, "
                 "boundary pins, net across, diodes")
    for net in nets:
        lines.append(f"  {net['level']:8s} {net['net']:44s} {net['metal']:8.1f} {net['via']:6.2f} "
                     f"{net['first']:16s} {net['gates']:3d}  {' '.join(net['boundary']) or '-'}  "
                     f"{' '.join(net['across']) or '-'}  {' '.join(net['diodes']) or '-'}")
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[:min(len(lines), 8 + len(counts) + 20)]:
        say(line)
    return over


# Tagged ports

def name_ports(gates, tags):
    for gate in gates:
        value = gate["ratios"].get("port", 0.0)
        gate["port"] = ""
        if value <= 0:
            continue
        index = round(value / TAG_AREA)
        if abs(value / TAG_AREA - index) > 0.01 or index not in tags:
            raise CheckError(f"a gate at ({gate['x']:.2f}, {gate['y']:.2f}) carries the tag area {value:g} um2, "
                             f"which names no single port")
        gate["port"] = tags[index]["port"]


def gated_ports(tags, designs, top_name, partition_name, partition_instance):
    # A port needs a reported gate when its net reaches a cell other than a
    # diode, at the top or across the partition's edge
    top = designs[top_name]
    partition = designs.get(partition_name)
    gated = set()
    for tag in tags.values():
        for instance, pin in top["nets"].get(tag["net"], []):
            if instance == "PIN" or top["components"][instance]["master"] == "sg13g2_antennanp":
                continue
            if instance != partition_instance:
                gated.add(tag["port"])
            elif partition is None:
                raise CheckError(f"port {tag['port']} enters the partition, whose DEF was not given")
            elif any(inner != "PIN" and partition["components"][inner]["master"] != "sg13g2_antennanp"
                     for inner, _ in partition["nets"].get(partition["pin_nets"].get(pin, ""), [])):
                gated.add(tag["port"])
    return gated


def report_ports(out, gates, tags, gated, design):
    rows = []
    for tag in tags.values():
        diodes = " ".join(sorted(instance for instance, _ in design["nets"].get(tag["net"], [])
                                 if design["components"].get(instance, {}).get("master") == "sg13g2_antennanp"))
        members = [gate for gate in gates if gate["port"] == tag["port"]]
        if not members:
            rows.append(dict(tag, gates=0, metal=None, via=None, at_pin=None, pins="", diodes=diodes, over=False))
            continue

        # Ratio of the pin's own layer, which is 0 once a diode joins by it
        worst = max(members, key=lambda gate: (gate["metal"], gate["via"]))
        at_pin = worst["ratios"][METAL_RATIOS[list(METAL_LAYERS).index(tag["layer"])]]
        rows.append(dict(tag, gates=len(members), metal=worst["metal"], via=worst["via"], at_pin=at_pin,
                         pins=" ".join(sorted({f"{gate['instance']}/{gate['pin']}" for gate in members})),
                         diodes=diodes, over=any(gate["over"] for gate in members)))
    rows.sort(key=lambda row: (row["metal"] is None, -(row["metal"] or 0.0), row["port"]))

    def number(value, digits):
        return "" if value is None else f"{value:.{digits}f}"

    with open(os.path.join(out, "ports.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["port", "layer", "wire_um", "metal_ratio", "via_ratio", "pin_layer_ratio", "gates",
                         "diodes", "gate_pins"])
        for row in rows:
            writer.writerow([row["port"], row["layer"], f"{row['wire']:g}", number(row["metal"], 1),
                             number(row["via"], 2), number(row["at_pin"], 1), row["gates"], row["diodes"],
                             row["pins"]])
    lines = ["tagged ports, worst first: port, layer, planted wire (um), metal ratio, via ratio, "
             "ratio of the pin's layer, gates, diodes on the top's net"]
    for row in rows:
        ratio = "no gate" if row["metal"] is None else f"{row['metal']:8.1f} {row['via']:6.2f} {row['at_pin']:8.1f}"
        lines.append(f"  {row['port']:14s} {row['layer']:7s} {row['wire']:6g}  {ratio}  {row['gates']:3d}  "
                     f"{row['diodes'] or '-'}")
    bare = [row["port"] for row in rows if not row["diodes"]]
    lines.append(f"tagged ports without a diode on the top's net: {len(bare)} of {len(rows)}")
    with open(os.path.join(out, "summary.txt"), "a") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)

    # Every port whose net reaches a gate must be reported
    missing = [row["port"] for row in rows if row["gates"] == 0 and row["port"] in gated]
    if missing:
        raise CheckError(f"the deck reported no gate on the ports {', '.join(missing)}")
    idle = [row["port"] for row in rows if row["gates"] == 0]
    if idle:
        say(f"ports whose net reaches no gate in the DEF: {' '.join(idle)}")
    return rows


# Bad input

def read_layout(source, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(need_file(source, "GDS"))
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"no cell {top} in {source}")
    return layout, cell


def make_bad_gds(source, top, path, length, cell_gds):
    import klayout.db as db
    layout, cell = read_layout(source, top)
    kit = db.Layout()
    kit.read(need_file(cell_gds, "cell GDS"))
    if kit.cell("sg13g2_inv_1") is None:
        raise CheckError(f"no sg13g2_inv_1 in {cell_gds} to carry the bad wire")
    inverter = layout.create_cell("antenna_bad_inv_1")
    inverter.copy_tree(kit.cell("sg13g2_inv_1"))
    input_pin = find_pin(layout, inverter, "A")
    output_pin = find_pin(layout, inverter, "Y")

    # Place a gate and its driver 20 um above the die, clear of every other net
    box = cell.dbbox()
    x = round((box.left + box.right) / 2, 2)
    y = round(box.top + 20.0, 2)
    driver_x = round(x + length + 10.0, 2)
    for place_x in (x, driver_x):
        cell.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(place_x, y)))

    # Run a long Metal2 wire from the gate's input, which reaches the
    # driver's output only through Metal3
    metal1, via1, metal2, via2, metal3 = (layout.layer(8, 0), layout.layer(19, 0), layout.layer(10, 0),
                                          layout.layer(29, 0), layout.layer(30, 0))
    gate_x, gate_y = x + input_pin.x, y + input_pin.y
    drive_x, drive_y = driver_x + output_pin.x, y + output_pin.y
    end_x = gate_x + length
    for point_x, point_y in ((gate_x, gate_y), (drive_x, drive_y)):
        add_square(cell, via1, point_x, point_y, 0.095)
        add_square(cell, metal1, point_x, point_y, 0.145)
        add_square(cell, metal2, point_x, point_y, 0.15)
    cell.shapes(metal2).insert(db.DBox(gate_x - 0.15, gate_y - 0.15, end_x + 0.15, gate_y + 0.15))
    for point_x, point_y in ((end_x, gate_y), (drive_x, drive_y)):
        add_square(cell, via2, point_x, point_y, 0.095)
    cell.shapes(metal3).insert(db.DBox(end_x - 0.15, min(gate_y, drive_y) - 0.15,
                                       end_x + 0.15, max(gate_y, drive_y) + 0.15))
    cell.shapes(metal3).insert(db.DBox(end_x - 0.15, drive_y - 0.15, drive_x + 0.15, drive_y + 0.15))
    layout.write(path)
    say(f"bad GDS {path}: sg13g2_inv_1 at ({x}, {y}) with {length:g} um of Metal2 on its input, "
        f"driven by another at ({driver_x}, {y}) through Metal3")
    return gate_x, gate_y


def add_square(cell, layer, x, y, half):
    import klayout.db as db
    cell.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))


def find_pin(layout, cell, name):
    import klayout.db as db
    for shape in cell.shapes(layout.layer(8, 25)).each():
        if shape.is_text() and shape.text.string == name:
            return db.DPoint(shape.text.x * layout.dbu, shape.text.y * layout.dbu)
    raise CheckError(f"{cell.name} has no label {name} on Metal1")


def input_ports(design):
    return sorted(name for name, port in design["ports"].items()
                  if port["direction"] == "INPUT" and port["use"] in (None, "SIGNAL"))


def port_rect(design, name):
    port = design["ports"].get(name)
    if port is None:
        raise CheckError(f"no pin {name} in the DEF")
    if len(port["shapes"]) != 1 or port["shapes"][0]["orient"] != "N":
        raise CheckError(f"pin {name} has {len(port['shapes'])} shapes, not one placed N")
    shape = port["shapes"][0]
    if shape["layer"] not in METAL_LAYERS:
        raise CheckError(f"pin {name} is on {shape['layer']}, which has no tag layer")
    units = design["units"]
    x, y = shape["origin"]
    x0, y0, x1, y1 = shape["rect"]
    return shape["layer"], tuple(round(value) for value in (x + x0, y + y0, x + x1, y + y1)), units


def pin_edge(rect, die):
    edges = [edge for edge, hit in (("west", rect[0] <= die[0]), ("east", rect[2] >= die[2]),
                                    ("south", rect[1] <= die[1]), ("north", rect[3] >= die[3])) if hit]
    if len(edges) != 1:
        raise CheckError(f"pin shape {rect} lies on {len(edges)} edges of the die, not one")
    return edges[0]


def make_port_gds(source, top, path, design, tagged, planted, length):
    import klayout.db as db
    layout, cell = read_layout(source, top)
    if abs(layout.dbu * design["units"] - 1.0) > 1e-9:
        raise CheckError(f"the GDS's unit {layout.dbu} um does not match the DEF's {design['units']} a micron")
    for metal, layer in TAG_LAYERS.items():
        found = layout.find_layer(layer, 0)
        if found is not None and not cell.begin_shapes_rec(found).at_end():
            raise CheckError(f"the GDS already holds shapes on layer {layer}/0, the tag layer of {metal}")
    die = [round(value) for value in design["die"]]
    step = round(TAG_STEP * design["units"])
    width = round(TAG_WIDTH * design["units"])
    tags = {}
    wires = collections.defaultdict(db.Region)

    # Tag each port inside its pin shape, with an area that names the port
    for index, name in enumerate(tagged, start=1):
        metal, rect, units = port_rect(design, name)
        drawn = layout.layer(METAL_LAYERS[metal], 0)
        pin = db.Box(*rect)
        covered = db.Region(cell.begin_shapes_rec_touching(drawn, pin))
        if not (db.Region(pin) - covered).is_empty():
            raise CheckError(f"pin {name} is not drawn on {metal} in the GDS")
        long_side, short_side = max(pin.width(), pin.height()), min(pin.width(), pin.height())
        if step * index > long_side or width > short_side:
            raise CheckError(f"the tag of pin {name} does not fit in its {pin.width()} by {pin.height()} shape")
        center = pin.center()
        along, across = (step * index, width) if pin.width() >= pin.height() else (width, step * index)
        tag = db.Box(center.x - along // 2, center.y - across // 2,
                     center.x - along // 2 + along, center.y - across // 2 + across)
        cell.shapes(layout.layer(TAG_LAYERS[metal], 0)).insert(tag)
        tags[index] = {"port": name, "layer": metal, "net": design["ports"][name]["net"], "wire": 0.0}

        # Run the chip's wire outward from the pin, on its layer and as wide
        if name not in planted:
            continue
        reach = round(length * units)
        edge = pin_edge(rect, die)
        outside = {"west": db.Box(rect[0] - reach, rect[1], die[0], rect[3]),
                   "east": db.Box(die[2], rect[1], rect[2] + reach, rect[3]),
                   "south": db.Box(rect[0], rect[1] - reach, rect[2], die[1]),
                   "north": db.Box(rect[0], die[3], rect[2], rect[3] + reach)}[edge]
        probe = outside.moved({"west": -1, "east": 1}.get(edge, 0), {"south": -1, "north": 1}.get(edge, 0))
        if not db.Region(cell.begin_shapes_rec_touching(drawn, probe)).is_empty():
            raise CheckError(f"the wire of pin {name} would touch a shape of {metal} outside the die")
        wire = outside + pin
        cell.shapes(drawn).insert(wire)
        wires[metal].insert(wire)
        tags[index]["wire"] = length
        wire_width = (pin.height() if edge in ("west", "east") else pin.width()) * layout.dbu
        say(f"pin {name}: {length:g} um of {metal}, {wire_width:g} um wide, to the {edge} of the die "
            f"from ({center.x * layout.dbu:.2f}, {center.y * layout.dbu:.2f})")
    for metal, region in wires.items():
        if region.merged().count() != region.count():
            raise CheckError(f"two planted wires on {metal} touch")
    layout.write(path)
    say(f"GDS with {len(tags)} tagged pins and {len(planted)} planted wires: {path}")
    return tags


def remove_diodes(source, top, path, def_path, prefix, macros):
    layout, cell = read_layout(source, top)
    design = read_def(def_path)
    diodes = set()
    for name, component in design["components"].items():
        if name.startswith(prefix) and component["x"] is not None:
            diodes.add((component["master"],) + placement_origin(component, macros, design["units"]))
    if not diodes:
        raise CheckError(f"no instance named {prefix}* in {def_path}")

    # Match each diode by its master, origin and orientation
    removed = 0
    for instance in list(cell.each_inst()):
        origin = instance.dtrans.disp
        turn = instance.dtrans.to_s().split()[0]
        if (instance.cell.name, round(origin.x, 3), round(origin.y, 3), turn) in diodes:
            instance.delete()
            removed += 1
    if removed != len(diodes):
        raise CheckError(f"removed {removed} of the {len(diodes)} diodes {prefix}* from the GDS")
    layout.write(path)
    say(f"GDS without its {removed} diodes {prefix}*: {path}")


def placement_origin(component, macros, units):
    width, height = macros[component["master"]]["size"]
    x, y = component["x"] / units, component["y"] / units
    turns = {"N": ("r0", 0, 0), "FS": ("m0", 0, height), "FN": ("m90", width, 0), "S": ("r180", width, height)}
    if component["orient"] not in turns:
        raise CheckError(f"orientation {component['orient']} is not handled")
    turn, offset_x, offset_y = turns[component["orient"]]
    return round(x + offset_x, 3), round(y + offset_y, 3), turn


# Main

def main():
    parser = argparse.ArgumentParser(description="strict antenna check of a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--deck", choices=["strict", "kit"], default="strict")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-def")
    parser.add_argument("--partition", default="u_meas")
    parser.add_argument("--partition-master", default="cta_meas")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-gds", required=True)
    parser.add_argument("--bar", type=float, default=METAL_LIMIT)
    parser.add_argument("--report-from", type=float, default=1.0,
                        help="mark ratios from this share of the kit's limits, to show the margin")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=10800)
    parser.add_argument("--bad", action="store_true",
                        help="check a copy with a long Metal2 wire on one gate, driven through Metal3")
    parser.add_argument("--bad-length", type=float, default=400.0)
    parser.add_argument("--remove-diodes", metavar="PREFIX", help="check a copy without these diodes")
    parser.add_argument("--input-ports", action="store_true",
                        help="tag every input port of the top and report the ratio at its gates")
    parser.add_argument("--plant", nargs="+", default=[], metavar="PIN",
                        help="check a copy with a chip's wire on each of these pins (all: every input pin), "
                             "run outward on the pin's layer")
    parser.add_argument("--plant-length", type=float, default=2000.0)
    parser.add_argument("--reread", action="store_true", help="judge the marker database of the last run again")
    args = parser.parse_args()

    # Give KLayout absolute paths, since the deck resolves them from its own folder
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    try:
        gds = need_file(args.gds, "GDS")
        bad_point = None
        if args.bad:
            gds = os.path.join(args.out, "bad.gds")
            bad_point = make_bad_gds(args.gds, args.top, gds, args.bad_length, args.cell_gds)
        if args.remove_diodes:
            gds = os.path.join(args.out, "without_diodes.gds")
            remove_diodes(args.gds, args.top, gds, args.def_path, args.remove_diodes, read_lef(args.lef))
        tags = {}
        tagging = args.input_ports or bool(args.plant)
        if tagging:
            if args.bad or args.remove_diodes or args.deck != "strict":
                raise CheckError("port tags go only with the strict deck on the unchanged layout")
            top_design = read_def(args.def_path)
            if args.plant == ["all"]:
                args.plant = input_ports(top_design)
            tagged = input_ports(top_design) if args.input_ports else []
            tagged += [name for name in args.plant if name not in tagged]
            if len({top_design["ports"].get(name, {}).get("net") for name in tagged}) != len(tagged):
                raise CheckError("two tagged pins share a net, so a tag's area would name neither")
            gds = os.path.join(args.out, "ports.gds")
            tags = make_port_gds(args.gds, args.top, gds, top_design, tagged, args.plant, args.plant_length)
        if args.deck == "strict":
            deck = os.path.join(args.out, "strict.drc")
            write_strict_deck(args.kit_deck, deck, args.report_from, tagging)
        else:
            deck = need_file(args.kit_deck, "kit deck")
            say(f"kit deck {deck}, unchanged")
        report = os.path.join(args.out, "report.lyrdb")
        seconds_path = os.path.join(args.out, "deck_seconds.txt")
        if args.reread:
            elapsed = float(open(need_file(seconds_path, "deck run time")).read())
            say(f"reading the marker database of the last run, {report}")
        else:
            elapsed = run_klayout(os.path.abspath(deck), os.path.abspath(gds), args.top, report,
                                  os.path.join(args.out, "klayout.log"), args.threads, args.timeout)
            with open(seconds_path, "w") as stream:
                stream.write(f"{elapsed:.0f}\n")
        markers = read_report(report)
        gates = summarize_gates(markers)
        say(f"report read: {len(markers)} markers on {len(gates)} gates")

        # The kit's deck is its own judge
        for gate in gates:
            gate["over"] = over_bar(gate, args.bar) if args.deck == "strict" else True

        say("reading the layout views to name the gates' nets")
        macros = read_lef(args.lef)
        top_design = read_def(args.def_path)
        designs = {args.top: top_design}
        partition = None
        if args.partition_def:
            component = top_design["components"].get(args.partition)
            if component is None or component["orient"] != "N":
                raise CheckError(f"{args.partition} is not placed unturned in {args.def_path}")
            partition_design = read_def(args.partition_def)
            designs[args.partition_master] = partition_design
            units = top_design["units"]
            partition = Placement(partition_design, macros, (component["x"] / units, component["y"] / units))
            die = partition_design["die"]
            macros[args.partition_master] = {
                "size": ((die[2] - die[0]) / partition_design["units"], (die[3] - die[1]) / partition_design["units"]),
                "pins": {}}
        top = Placement(top_design, macros)
        locate(gates, args.top, top, args.partition_master, partition, args.partition, CellGates(args.cell_gds))
        nets, split = group_nets(gates, designs, args.top, args.partition_master, args.partition)
        over = write_results(args.out, markers, gates, nets, split, args.bar, elapsed)
        if tagging:
            name_ports(gates, tags)
            gated = gated_ports(tags, designs, args.top, args.partition_master, args.partition)
            ports = report_ports(args.out, gates, tags, gated, top_design)
    except CheckError as error:
        say(f"FAIL the check could not run: {error}")
        return 2

    # Worst tagged port with and without a planted wire
    if tagging:
        planted = [row for row in ports if row["wire"] > 0 and row["gates"]]
        plain = [row for row in ports if row["wire"] == 0 and row["gates"]]
        for label, rows in (("pins with a planted wire", planted), ("input ports as laid out", plain)):
            if rows:
                verdict = "at or over" if any(row["over"] for row in rows) else "under"
                say(f"{label}: worst {rows[0]['port']} at {rows[0]['metal']:.1f} (via {rows[0]['via']:.2f}), "
                    f"{verdict} the bar ({args.bar:g})")

    if args.bad:
        hit = [gate for gate in gates
               if gate["over"] and abs(gate["x"] - bad_point[0]) < 5 and abs(gate["y"] - bad_point[1]) < 5]
        if hit:
            say(f"the gate under the bad wire is reported, metal ratio {max(gate['metal'] for gate in hit):.0f}")
        else:
            say("the gate under the bad wire is not reported")
    bar = "marked by the kit's deck" if args.deck == "kit" else f"at or over the bar ({args.bar:g})"
    if over:
        say(f"FAIL {len(over)} nets {bar}, worst {over[0]['net']} ({over[0]['level']}) at {over[0]['metal']:.0f}")
        return 1
    say(f"PASS no net {bar}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
