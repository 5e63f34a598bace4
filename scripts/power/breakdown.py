#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import io
import json
import os
import re
import sys
from collections import defaultdict

CLOCK_HZ = 125e6
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
PHYSICAL_CELLS = ("sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo")
MAX_CONE_LEAVES = 14
MAX_CONE_DEPTH = 6


class InputError(Exception):
    pass


def progress(text):
    print(f"breakdown: {text}", file=sys.stderr, flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


# Liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(need_file(path)) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def position_back():
        nonlocal position
        position -= 1

    def parse_group(kind, args):
        group = Group(kind, args)
        while True:
            name = take()
            if name == "}":
                return group
            following = take()
            if following == ":":
                # A simple attribute is one token, and some files leave out its semicolon
                group.attributes[name] = take().strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif following == "(":
                values = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        values.append(token.strip('"'))
                token = take()
                if token == "{":
                    group.groups.append(parse_group(name, values))
                elif token == ";":
                    group.attributes.setdefault(name, values)
                else:
                    position_back()
                    group.attributes.setdefault(name, values)
            else:
                raise InputError(f"{path}: unexpected {following!r} after {name!r}")

    if take() != "library" or take() != "(":
        raise InputError(f"{path}: no library group")
    name = take()
    if take() != ")" or take() != "{":
        raise InputError(f"{path}: malformed library header")
    return parse_group("library", [name])


def liberty_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise InputError(f"Liberty function not understood: {text}")
    return compile(expression, "<function>", "eval")


def table_value(group, slew):
    values = group.attributes.get("values")
    if values is None:
        raise InputError(f"power table without values in {group.kind}")
    numbers = [float(item) for value in values for item in value.split(",")]
    indices = group.attributes.get("index_1")
    if not indices or len(numbers) == 1:
        return numbers[0]
    if "index_2" in group.attributes:
        raise InputError(f"two-dimensional power table in {group.kind}, where one index was expected")
    axis = [float(item) for item in indices[0].split(",")]
    closest = min(range(len(axis)), key=lambda index: abs(axis[index] - slew))
    return numbers[closest]


class CellLibrary:
    def __init__(self, path):
        progress(f"reading {path}")
        library = parse_liberty(path)
        if "nom_voltage" not in library.attributes:
            raise InputError(f"{path}: no nom_voltage")
        self.volts = float(library.attributes["nom_voltage"])
        self.cells = {}
        for cell in library.find("cell"):
            name = cell.args[0]
            pins = {}
            for pin in cell.find("pin"):
                for pin_name in pin.args:
                    pins[pin_name] = pin
            for bus in cell.find("bus"):
                for pin in bus.find("pin"):
                    for pin_name in pin.args:
                        pins[pin_name] = pin
            outputs = {}
            inputs = []
            clocks = []
            for pin_name, pin in pins.items():
                direction = pin.attributes.get("direction")
                if direction == "output":
                    function = pin.attributes.get("function")
                    outputs[pin_name] = liberty_function(function) if function else None
                elif direction == "input":
                    inputs.append(pin_name)
                    if pin.attributes.get("clock") == "true":
                        clocks.append(pin_name)
            self.cells[name] = {
                "outputs": outputs,
                "inputs": inputs,
                "clocks": clocks,
                "sequential": bool(cell.find("ff") or cell.find("latch")),
                "clock_gate": "clock_gating_integrated_cell" in cell.attributes,
                "pins": pins,
            }

    def clock_energy_pj(self, cell, slew=0.1):
        """Energy of one clock cycle at the clock pin of a flip-flop whose data is held."""
        pin = self.cells[cell]["pins"][self.cells[cell]["clocks"][0]]
        energies = []
        for power in pin.find("internal_power"):
            terms = {term.strip(" ()") for term in power.attributes.get("when", "").split("*")}
            if "!SCE" not in terms or "RESET_B" not in terms:
                continue
            if not ({"D", "Q"} <= terms or {"!D", "!Q"} <= terms):
                continue
            energies.append(sum(table_value(table, slew) for table in power.groups))
        if not energies:
            raise InputError(f"no held-data clock power in {cell}")
        return sum(energies) / len(energies)


def sram_energies(path):
    """Energy of each clock-pin condition of an SRAM, in pJ."""
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise InputError(f"{path}: expected one cell")
    result = {}
    for pin in cells[0].find("pin"):
        if pin.args[0] not in ("A_CLK", "B_CLK"):
            continue
        conditions = []
        for power in pin.find("internal_power"):
            when = power.attributes.get("when")
            if when is None:
                raise InputError(f"{path}: clock power without a condition")
            energy = sum(table_value(table, 0.1) for table in power.groups if table.kind == "rise_power")
            conditions.append((when, energy))
        result[pin.args[0]] = conditions
    if not result:
        raise InputError(f"{path}: no clock pin power")
    return cells[0].args[0], result


def access_energy(conditions, port, read, write):
    wanted = {f"{port}_MEN": True, f"{port}_REN": read, f"{port}_WEN": write}
    for when, energy in conditions:
        terms = {}
        for term in when.replace("(", " ").replace(")", " ").split("&"):
            term = term.strip()
            terms[term.lstrip("!")] = not term.startswith("!")
        if terms == wanted:
            return energy
    raise InputError(f"no clock power condition for {port} read {read} write {write}")


# Sign-off outputs

def read_report(run):
    with open(need_file(os.path.join(run, "report.json"))) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError("report.json has no figures")
    wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "pad_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise InputError(f"report.json lacks {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise InputError("report.json has no power check")
    return report, {name: float(figures[name]) for name in wanted}, power


def read_power_script(run):
    path = need_file(os.path.join(run, "power", "power.tcl"))
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    if not match:
        raise InputError(f"{path}: no library list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    spef = re.search(r'^set ::so::spef "([^"]*)"', text, re.M)
    if not libraries or not spef:
        raise InputError(f"{path}: no libraries or parasitics named")
    with open(need_file(os.path.join(run, "power", "power.log"))) as handle:
        log = handle.read()
    if "SCRIPT FINISHED" not in log or "Error" in log:
        raise InputError("power.log does not show a finished run")
    return libraries, spef.group(1)


def read_instances(run):
    path = need_file(os.path.join(run, "power", "instances.tsv"))
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: line cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: parts do not add up to the total")
            instances[fields[0]] = (fields[1], *values)
    progress(f"{len(instances)} instances with power")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    r'^foreach \{objects setter\} \[list \[get_pins -hierarchical \*\] sta::set_power_pin_activity \[get_ports \*\] sta::set_power_input_port_activity\] \{$',
    r'^    foreach object \$objects \{$',
    r'^        set name \[string map \{\\\\ \{\} / \.\} \[get_full_name \$object\]\]$',
    r'^        if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object \{\*\}\$::so::activity\(\$name\) \}$',
    r'^    \}$',
    r'^\}$',
]


def read_activity(run):
    path = need_file(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    trailer = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer == 0:
                match = ACTIVITY_LINE.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    try:
                        activity[name] = (float(match.group(2)), float(match.group(3)))
                    except ValueError:
                        raise InputError(f"{path}:{number}: not a number in {line!r}")
                    continue
            if trailer < len(ACTIVITY_TRAILER) and re.match(ACTIVITY_TRAILER[trailer], line):
                trailer += 1
                continue
            raise InputError(f"{path}:{number}: line not understood: {line[:120]!r}")
    if trailer != len(ACTIVITY_TRAILER):
        raise InputError(f"{path}: the annotation block at the end is missing or cut short")
    progress(f"{len(activity)} pins with activity")
    return activity


def read_window(run):
    path = need_file(os.path.join(run, "activity", "run.log"))
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^FIGURE peak_start_ns (\d+)$", text, re.M)
    end = re.search(r"^FIGURE peak_end_ns (\d+)$", text, re.M)
    if not start or not end or "BENCH PASS" not in text:
        raise InputError(f"{path}: no peak window or no BENCH PASS")
    return int(start.group(1)), int(end.group(1))


# Netlist reader

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bhd][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=]", re.S)


def netlist_tokens(text, path):
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"{path}: text not understood near {text[position:position + 60]!r}")
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        yield token
    if position != len(text):
        raise InputError(f"{path}: text not understood near {text[position:position + 60]!r}")


class Netlist:
    def __init__(self, path):
        progress(f"reading {path}")
        with open(need_file(path)) as handle:
            tokens = list(netlist_tokens(handle.read(), path))
        self.path = path
        self.cells = {}
        self.ports = {}
        self.aliases = {}
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def take(self):
        if self.position >= len(self.tokens):
            raise InputError(f"{self.path}: ends early")
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            raise InputError(f"{self.path}: expected {token!r}, found {found!r}")

    def net(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if re.match(r"\d+'", token):
            return "const:" + token
        if self.peek() == "[":
            self.take()
            index = self.take()
            self.expect("]")
            return f"{token}[{index}]"
        return token

    def expression(self):
        if self.peek() == "{":
            self.take()
            nets = [self.net()]
            while self.peek() == ",":
                self.take()
                nets.append(self.net())
            self.expect("}")
            return nets
        if self.peek() == ")":
            return []
        return [self.net()]

    def parse(self):
        self.expect("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.expect(":")
                    low = int(self.take())
                    self.expect("]")
                    width = (high, low)
                names = [self.take()]
                while self.peek() == ",":
                    self.take()
                    names.append(self.take())
                self.expect(";")
                if token != "wire":
                    for name in names:
                        name = name.lstrip("\\")
                        if width:
                            step = -1 if width[0] >= width[1] else 1
                            for bit in range(width[0], width[1] + step, step):
                                self.ports[f"{name}[{bit}]"] = token
                        else:
                            self.ports[name] = token
            elif token == "assign":
                target = self.net()
                self.expect("=")
                source = self.net()
                self.expect(";")
                self.aliases[target] = source
            else:
                master = token
                name = self.take().lstrip("\\")
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    pins[pin] = self.expression()
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                self.cells[name] = (master, pins)
        progress(f"{len(self.cells)} cells in the netlist")


# Connectivity

class Design:
    def __init__(self, netlist, library, macro_pins):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_nets = {}
        for name, (master, pins) in netlist.cells.items():
            info = library.cells.get(master)
            for pin, nets in pins.items():
                if len(nets) == 1:
                    keys = [pin]
                else:
                    keys = [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                for key, net in zip(keys, nets):
                    net = netlist.aliases.get(net, net)
                    self.pin_nets[(name, key)] = net
                    if info is not None:
                        output = pin in info["outputs"]
                    else:
                        output = macro_pins(master, pin)
                    if output:
                        self.drivers[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, ("port", port))
            else:
                net = netlist.aliases.get(port, port)
                self.loads[net].append(("port", port))

    def master(self, name):
        return self.netlist.cells[name][0]

    def info(self, name):
        return self.library.cells.get(self.master(name))


_MASKS = {}


def variable_mask(count, index):
    key = (count, index)
    if key not in _MASKS:
        block = 1 << index
        unit = ((1 << block) - 1) << block
        _MASKS[key] = unit * (((1 << (1 << count)) - 1) // ((1 << (2 * block)) - 1))
    return _MASKS[key]


def unit_of(name, level):
    return name.split(".", 1)[0] if "." in name else level


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", base)


def is_buffer(info):
    if info is None or len(info["outputs"]) != 1 or len(info["inputs"]) != 1 or info["sequential"]:
        return False
    code = list(info["outputs"].values())[0]
    if code is None:
        return False
    variable = info["inputs"][0]
    for value in (0, 1):
        result = eval(code, {}, {variable: value}) & 1
        if result not in (value, 1 - value):
            return False
    return True


class Analysis:
    def __init__(self, level, run, sram_libraries):
        self.level = level
        self.run = run
        self.report, self.figures, self.power_check = read_report(run)
        libraries, self.spef = read_power_script(run)
        self.library = CellLibrary(libraries[0])
        self.volts = self.library.volts
        self.macro_libraries = {}
        for path in libraries[1:]:
            library = parse_liberty(path)
            for cell in library.find("cell"):
                outputs = set()
                for pin in cell.find("pin"):
                    if pin.attributes.get("direction") == "output":
                        outputs.update(pin.args)
                for bus in cell.find("bus"):
                    if bus.attributes.get("direction") == "output":
                        outputs.add(bus.args[0])
                    for pin in bus.find("pin"):
                        if pin.attributes.get("direction") == "output" or bus.attributes.get("direction") == "output":
                            outputs.update(name.split("[")[0] for name in pin.args)
                self.macro_libraries[cell.args[0]] = outputs
        self.sram_libraries = sram_libraries
        self.instances = read_instances(run)
        self.activity = read_activity(run)
        self.window = read_window(run)
        self.netlist = Netlist(os.path.join(run, "layout", "final.v"))
        self.check_instances()
        self.design = Design(self.netlist, self.library, self.macro_output)
        self.classify()

    def macro_output(self, master, pin):
        if master not in self.macro_libraries:
            raise InputError(f"no Liberty for {master}")
        return pin in self.macro_libraries[master]

    def check_instances(self):
        cells = self.netlist.cells
        missing = [name for name in cells if name not in self.instances]
        if missing:
            raise InputError(f"instances.tsv lacks {len(missing)} netlist cells, e.g. {missing[0]}")
        for name, (master, *_) in self.instances.items():
            if name not in cells and not master.startswith(FILL_PREFIXES):
                raise InputError(f"instances.tsv has {name} ({master}) that the netlist lacks")
            if name in cells and cells[name][0] != master:
                raise InputError(f"{name} is {master} in instances.tsv, {cells[name][0]} in the netlist")
        total = sum(values[4] for values in self.instances.values()) * 1e3
        macros = self.figures["macro_power_mw"]
        own = sum(values[4] for name, values in self.instances.items()
                  if self.instances[name][0] not in self.library.cells) * 1e3
        expected = self.figures["power_mw"] - macros + own
        if abs(total - expected) > 1e-3 * expected:
            raise InputError(f"instances add up to {total:.3f} mW, report.json gives {expected:.3f} mW "
                             "without the partition")
        progress(f"instances add up to {total:.3f} mW, as report.json")

    # Net activity from the driving pin

    def net_activity(self, net):
        driver = self.design.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        key = pin if name == "port" else f"{name}.{pin}"
        return self.activity.get(key)

    def classify(self):
        design = self.design
        cells = self.netlist.cells
        self.kind = {}
        for name, (master, pins) in cells.items():
            info = self.library.cells.get(master)
            if info is None:
                self.kind[name] = "macro"
            elif name.startswith("spare_"):
                self.kind[name] = "spare"
            elif master in PHYSICAL_CELLS or not info["outputs"]:
                self.kind[name] = "physical"
            elif info["clock_gate"]:
                self.kind[name] = "clock gate"
            elif info["sequential"]:
                self.kind[name] = "flop"
            else:
                self.kind[name] = "logic"

        # Walk back from every clock pin to find the tree, its gates and roots
        progress("tracing the clock trees")
        self.clock_cells = {}
        self.sink_gate = {}
        self.sink_root = {}
        self.sink_depth = {}
        clock_pins = []
        for name, (master, pins) in cells.items():
            if self.kind[name] == "spare":
                continue
            info = self.library.cells.get(master)
            if info is not None:
                for pin in info["clocks"]:
                    if pin in pins:
                        clock_pins.append((name, pin))
            else:
                # Macro clock pins by name (A_CLK, B_CLK, A_BIST_CLK, the partition's clk_core)
                for pin in pins:
                    if pin.lower().endswith("clk") or pin.lower().startswith("clk"):
                        clock_pins.append((name, pin))
        for name, pin in clock_pins:
            net = design.pin_nets[(name, pin)]
            gate = None
            segment = []
            segments = []
            while True:
                driver = design.drivers.get(net)
                if driver is None:
                    root = f"undriven {net}"
                    break
                cell, output = driver
                if cell == "port":
                    root = output
                    break
                info = design.info(cell)
                if self.kind[cell] == "clock gate":
                    if gate is None:
                        gate = cell
                    segments.append((segment, cell))
                    segment = [cell]
                    net = design.pin_nets[(cell, info["clocks"][0])]
                    continue
                if is_buffer(info):
                    segment.append(cell)
                    net = design.pin_nets[(cell, info["inputs"][0])]
                    continue
                root = f"{cell} ({design.master(cell)})"
                break
            segments.append((segment, None))

            # Each cell sits under the nearest gate above it
            for cells_below, above in segments:
                for cell in cells_below:
                    self.clock_cells.setdefault(cell, set()).add((root, above))
            self.sink_gate[(name, pin)] = gate
            self.sink_root[(name, pin)] = root
            self.sink_depth[(name, pin)] = sum(len(cells) for cells, _ in segments)
        for cell in self.clock_cells:
            if self.kind[cell] == "logic":
                self.kind[cell] = "clock tree"
        self.clock_nets = set()
        for cell in self.clock_cells:
            info = design.info(cell)
            for output in info["outputs"]:
                self.clock_nets.add(design.pin_nets[(cell, output)])

        # Attribute the logic by the sinks that it feeds
        progress("attributing logic by connectivity")
        self.owner = {}
        memo = {}
        sram_unit = {}
        for name, (master, pins) in cells.items():
            if self.kind[name] == "macro":
                sram_unit[name] = unit_of(name, self.level)
        mbist = "u_mbist"

        def sink_classes(cell, pin):
            if cell == "port":
                return ("ports",)
            kind = self.kind[cell]
            if kind == "flop":
                if pin == "D":
                    return (unit_of(cell, self.level),)
                if pin == "SCD":
                    return ("scan chain",)
                if pin == "SCE":
                    return ("scan enable",)
                if pin in ("RESET_B", "SET_B"):
                    return ("reset",)
                return ("clock",)
            if kind == "clock gate":
                if pin == "GATE":
                    return (unit_of(cell, self.level),)
                if pin == "SCE":
                    return ("scan enable",)
                return ("clock",)
            if kind == "macro":
                if self.master(cell).startswith("RM_"):
                    if "BIST" in pin:
                        return (mbist,)
                    return (sram_unit[cell],)
                return ("partition pins",)
            if kind in ("spare", "physical"):
                return ()
            if kind == "clock tree":
                return ("clock",)
            return None

        order = []
        for name in cells:
            if self.kind[name] != "logic" or name in memo:
                continue
            stack = [(name, False)]
            while stack:
                cell, done = stack.pop()
                if done:
                    found = set()
                    for output in design.info(cell)["outputs"]:
                        net = design.pin_nets.get((cell, output))
                        for load, pin in design.loads.get(net, []):
                            classes = sink_classes(load, pin)
                            if classes is None:
                                found |= memo[load]
                            else:
                                found.update(classes)
                    memo[cell] = frozenset(found)
                    order.append(cell)
                    continue
                if cell in memo:
                    continue
                memo[cell] = frozenset()
                stack.append((cell, True))
                for output in design.info(cell)["outputs"]:
                    net = design.pin_nets.get((cell, output))
                    for load, pin in design.loads.get(net, []):
                        if load != "port" and self.kind[load] == "logic" and load not in memo:
                            stack.append((load, False))
        support = {"scan chain", "scan enable", "reset", "clock", "ports", "partition pins"}
        for cell, classes in memo.items():
            logic = sorted(classes - support)
            if logic:
                self.owner[cell] = logic
            elif classes:
                self.owner[cell] = sorted(classes)
            else:
                self.owner[cell] = ["unloaded"]

    def master(self, name):
        return self.netlist.cells[name][0]

    def power(self, name):
        values = self.instances[name]
        return values[1] * 1e3, values[2] * 1e3, values[3] * 1e3, values[4] * 1e3

    # Enable of a register from the cone of its D input

    def select_of(self, flop):
        design = self.design
        q_net = design.pin_nets.get((flop, "Q"))
        d_net = design.pin_nets.get((flop, "D"))
        if q_net is None or d_net is None:
            return None
        internal = {}
        leaves = {d_net}
        depth = {d_net: 0}
        while True:
            expandable = []
            for net in leaves:
                driver = design.drivers.get(net)
                if driver is None or driver[0] == "port" or net == q_net:
                    continue
                cell = driver[0]
                if self.kind.get(cell) not in ("logic",) or depth[net] >= MAX_CONE_DEPTH:
                    continue
                expandable.append((depth[net], net))
            if not expandable:
                break
            expandable.sort()
            grown = False
            for _, net in expandable:
                cell, output = design.drivers[net]
                info = design.info(cell)
                inputs = [design.pin_nets[(cell, pin)] for pin in info["inputs"]]
                new = set(inputs) - leaves - set(internal)
                if len(leaves) - 1 + len(new) > MAX_CONE_LEAVES:
                    continue
                leaves.discard(net)
                internal[net] = (cell, output, info["inputs"], inputs)
                for item in inputs:
                    if item not in internal:
                        leaves.add(item)
                        depth.setdefault(item, depth[net] + 1)
                grown = True
                break
            if not grown:
                break
        if q_net not in leaves:
            return None

        variables = sorted(leaves)
        count = len(variables)
        full = (1 << (1 << count)) - 1
        masks = {variable: variable_mask(count, index) for index, variable in enumerate(variables)}
        q = masks[q_net]

        def evaluate(forced):
            values = dict(masks)
            for net, value in forced.items():
                values[net] = full if value else 0

            def value(net):
                if net in values:
                    return values[net]
                if net.startswith("const:"):
                    bit = net.split("'")[1][1:]
                    values[net] = full if bit.strip("0_") else 0
                    return values[net]
                cell, output, pins, nets = internal[net]
                code = design.info(cell)["outputs"][output]
                scope = {pin: value(item) for pin, item in zip(pins, nets)}
                values[net] = eval(code, {}, scope) & full
                return values[net]

            return value(d_net)

        # Every net whose value alone forces the hold bounds the load from above
        candidates = [net for net in list(internal) + variables
                      if net not in (d_net, q_net) and not net.startswith("const:")]
        candidates.sort(key=lambda net: depth.get(net, 0))
        holds = []
        for net in candidates:
            for held in (0, 1):
                if evaluate({net: held}) == q:
                    holds.append([(net, held)])
        return holds, candidates, evaluate, q

    def pair_holds(self, candidates, evaluate, q):
        holds = []
        near = candidates[:10]
        for first in range(len(near)):
            for second in range(first + 1, len(near)):
                held = []
                for a in (0, 1):
                    for b in (0, 1):
                        if evaluate({near[first]: a, near[second]: b}) == q:
                            held.append((near[first], near[second], a, b))
                if held and len(held) < 4:
                    holds.append(held)
        return holds

    # Tables

    def duty(self, net):
        activity = self.net_activity(net)
        if activity is None:
            raise InputError(f"no activity on net {net}")
        return activity[1]

    def load_bounds(self, select):
        if len(select[0]) == 2:
            net, held = select[0]
            duty = self.duty(net)
            load = 1.0 - duty if held else duty
            return load, load
        low = high = 0.0
        for first, second, a, b in select:
            pa = self.duty(first) if a else 1.0 - self.duty(first)
            pb = self.duty(second) if b else 1.0 - self.duty(second)
            low += max(0.0, pa + pb - 1.0)
            high += min(pa, pb)
        return max(0.0, 1.0 - high), min(1.0, 1.0 - low)

    def registers(self):
        progress("finding the load condition of every register")
        groups = {}
        counts = defaultdict(int)
        for name in self.netlist.cells:
            if self.kind[name] != "flop":
                continue
            suffix = name.split("$", 1)[1] if "$" in name else ""
            group = register_group(name)
            entry = groups.setdefault(group, {"bits": 0, "power": 0.0, "high": [], "changes": [],
                                               "enable": False, "unknown": 0, "pairs": 0,
                                               "gates": set(), "unit": unit_of(name, self.level)})
            entry["bits"] += 1
            entry["power"] += self.power(name)[3]
            entry["gates"].add(self.flop_gate(name))
            clock_driver = self.design.drivers.get(self.design.pin_nets[(name, "CLK")], ("", ""))[0]
            if clock_driver.startswith("sram_read_clock"):
                entry["delayed"] = True
            q_net = self.design.pin_nets.get((name, "Q"))
            q_activity = self.net_activity(q_net)
            if q_activity is None:
                raise InputError(f"no activity on the output of {name}")
            entry["changes"].append(q_activity[0] / CLOCK_HZ)
            if not suffix.startswith("_DFFE"):
                counts["plain"] += 1
                continue
            entry["enable"] = True
            change = q_activity[0] / CLOCK_HZ
            found = self.select_of(name)
            bounds = []
            if found is not None:
                holds, candidates, evaluate, q = found
                bounds = [self.load_bounds(select)[1] for select in holds]
                if not bounds or min(bounds) > change + 0.05:
                    bounds += [self.load_bounds(select)[1]
                               for select in self.pair_holds(candidates, evaluate, q)]
            if not bounds:
                entry["unknown"] += 1
                counts["unknown"] += 1
                continue
            entry["high"].append(min(bounds))
            counts["bounded"] += 1
        progress(f"registers: {counts['plain']} without an enable, {counts['bounded']} with a hold net found, "
                 f"{counts['unknown']} not found")
        self.register_counts = counts
        return groups

    def flop_gate(self, name):
        info = self.design.info(name)
        return self.sink_gate.get((name, info["clocks"][0]))


def fmt(value, digits=3):
    return f"{value:,.{digits}f}"


def table(headers, rows):
    widths = [len(header) for header in headers]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(cell))
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), line]
    for row in rows:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(line)
    return "\n".join(out)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def write_tables(analysis, command, out):
    level = analysis.level
    figures = analysis.figures
    start, end = analysis.window
    print(f"The tables of {level} below are generated by ``{command}`` from the sign-off run's report, "
          f"instance power, activity and final netlist, and are not edited by hand. The activity window is "
          f"{start:,} to {end:,} ns of the workload run.\n", file=out)

    # Groups
    print(heading(f"{level}: sign-off groups", "~"), file=out)
    rows = []
    for name in ("clock", "sequential", "combinational", "macro", "pad"):
        value = figures[f"{name}_power_mw"]
        rows.append([name, fmt(value), f"{100 * value / figures['power_mw']:.1f}%"])
    rows.append(["total", fmt(figures["power_mw"]), "100.0%"])
    print(table(["group", "mW", "share"], rows), file=out)
    print(file=out)
    group_sum = sum(figures[f"{name}_power_mw"] for name in ("clock", "sequential", "combinational", "macro", "pad"))
    parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    print(f"The groups add up to {fmt(group_sum)} mW against power_mw {fmt(figures['power_mw'])} mW. "
          f"By kind the same total is internal {fmt(figures['internal_power_mw'])}, switching "
          f"{fmt(figures['switching_power_mw'])} and leakage {fmt(figures['leakage_power_mw'])} mW "
          f"({fmt(parts)} mW).", file=out)
    notes = analysis.power_check.get("notes", [])
    if notes:
        print("\nSign-off's notes on the figure:\n", file=out)
        for note in notes:
            print(f"* {note[0].upper()}{note[1:]}.", file=out)
    print(file=out)

    # Units
    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    for name, kind in analysis.kind.items():
        power = analysis.power(name)[3]
        if kind == "flop":
            units[unit_of(name, level)]["flops"] += power
            counts[unit_of(name, level)]["flops"] += 1
        elif kind == "macro":
            if not analysis.master(name).startswith("RM_"):
                continue
            units[unit_of(name, level)]["macros"] += power
            counts[unit_of(name, level)]["macros"] += 1
        elif kind in ("clock tree", "clock gate"):
            roots = analysis.clock_cells.get(name, {("", None)})
            root, gate = sorted(roots, key=lambda item: (item[1] is None, str(item)))[0]
            key = f"clock tree under {gate}" if gate else f"clock tree from {root}"
            units[key]["clock"] += power
            counts[key]["clock"] += 1
        elif kind == "logic":
            owners = analysis.owner.get(name, ["unloaded"])
            for owner in owners:
                units[owner]["logic"] += power / len(owners)
            if len(owners) == 1:
                counts[owners[0]]["logic"] += 1
        elif kind == "spare":
            units["spare cells"]["other"] += power
            counts["spare cells"]["other"] += 1
        else:
            units["ties, diodes"]["other"] += power
            counts["ties, diodes"]["other"] += 1
    fill = sum(values[4] for name, values in analysis.instances.items() if name not in analysis.kind) * 1e3
    if fill:
        units["fill"]["other"] += fill

    # Sign-off counts a hardened partition with its own run's power
    partitions = [name for name, kind in analysis.kind.items()
                  if kind == "macro" and not analysis.master(name).startswith("RM_")]
    if partitions:
        own_macros = sum(analysis.power(name)[3] for name, kind in analysis.kind.items()
                         if kind == "macro" and analysis.master(name).startswith("RM_"))
        partition_power = figures["macro_power_mw"] - own_macros
        label = f"{', '.join(partitions)} (partition, from its own run)"
        units[label]["macros"] += partition_power
        counts[label]["macros"] += len(partitions)
    rows = []
    total = 0.0
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        parts = units[unit]
        value = sum(parts.values())
        if value < 0.0005 and not any(counts[unit].values()):
            continue
        total += value
        rows.append([unit, fmt(parts["flops"]), fmt(parts["logic"]), fmt(parts["clock"]), fmt(parts["macros"]),
                     fmt(parts["other"]), fmt(value), str(counts[unit]["flops"]),
                     str(counts[unit]["logic"])])
    print(heading(f"{level}: units", "~"), file=out)
    print(table(["unit", "flops mW", "logic mW", "clock mW", "macros mW", "other mW", "total mW", "flops",
                 "logic cells"], rows), file=out)
    print(file=out)
    print(f"The rows add up to {fmt(total)} mW. Logic is attributed to the units whose registers, SRAM "
          "inputs or clock gate enables it feeds, shared evenly where it feeds several, and to the scan, "
          "reset or port networks only where it feeds nothing else. The logic cells column counts the "
          "cells that feed that unit alone. Clock tree cells are listed under the clock gate or the root "
          "that they sit under.", file=out)
    print(file=out)

    write_srams(analysis, out)
    write_clock(analysis, out)
    write_registers(analysis, out)
    return units


def source_net(analysis, net):
    design = analysis.design
    while True:
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port" or not is_buffer(design.info(driver[0])):
            return net
        net = design.pin_nets[(driver[0], design.info(driver[0])["inputs"][0])]


def sram_rows(analysis):
    design = analysis.design
    srams = []
    for name, (master, pins) in sorted(analysis.netlist.cells.items()):
        if not master.startswith("RM_"):
            continue
        path = os.path.join(analysis.sram_libraries, f"{master}_typ_1p20V_25C.lib")
        cell, energies = sram_energies(path)
        if cell != master:
            raise InputError(f"{path} holds {cell}, not {master}")
        for clock, conditions in sorted(energies.items()):
            port = clock[0]
            duties = {}
            for signal in ("CLK", "MEN", "REN", "WEN"):
                key = f"{name}.{port}_{signal}"
                if key not in analysis.activity:
                    raise InputError(f"no activity on {key}")
                duties[signal] = analysis.activity[key]
            cycles = duties["CLK"][0] / 2
            men, ren, wen = duties["MEN"][1], duties["REN"][1], duties["WEN"][1]
            independent = 0.0
            for when, energy in conditions:
                probability = 1.0
                for term in when.replace("(", " ").replace(")", " ").split("&"):
                    term = term.strip()
                    value = {"MEN": men, "REN": ren, "WEN": wen}[term.lstrip("!").split("_", 1)[1]]
                    probability *= (1.0 - value) if term.startswith("!") else value
                independent += probability * energy
            srams.append({
                "name": name, "master": master, "port": port, "cycles": cycles,
                "men": men, "ren": ren, "wen": wen,
                "ren_source": source_net(analysis, design.pin_nets[(name, f"{port}_REN")]),
                "wen_source": source_net(analysis, design.pin_nets[(name, f"{port}_WEN")]),
                "read_pj": access_energy(conditions, port, True, False),
                "write_pj": access_energy(conditions, port, False, True),
                "independent_mw": independent * cycles * 1e-9,
                "figure_mw": analysis.power(name)[3],
            })

    # Decide the accesses from the enables
    tolerance = 0.002
    groups = defaultdict(list)
    for sram in srams:
        groups[(sram["ren_source"], sram["wen_source"])].append(sram)
    for sram in srams:
        if abs(sram["men"] - sram["ren"] - sram["wen"]) <= tolerance:
            sram["reads"] = (sram["ren"], sram["ren"])
            sram["writes"] = (sram["wen"], sram["wen"])
            sram["basis"] = "own"
            continue
        group = groups[(sram["ren_source"], sram["wen_source"])]
        if abs(sum(item["men"] for item in group) - sram["ren"] - sram["wen"]) <= tolerance:
            sram["basis"] = "shared"
        else:
            sram["basis"] = "bounds"
        sram["reads"] = (max(0.0, sram["men"] - sram["wen"], sram["men"] + sram["ren"] - 1.0),
                         min(sram["men"], sram["ren"]))
        sram["writes"] = (max(0.0, sram["men"] - sram["ren"], sram["men"] + sram["wen"] - 1.0),
                          min(sram["men"], sram["wen"]))
    for sram in srams:
        scale = sram["cycles"] * 1e-9
        low = (sram["reads"][0] * sram["read_pj"] + sram["writes"][0] * sram["write_pj"]) * scale
        high = (sram["reads"][1] * sram["read_pj"] + sram["writes"][1] * sram["write_pj"]) * scale
        if sram["basis"] != "own":
            # Every access is a read or a write, so the enable bounds the sum
            most = max(sram["read_pj"], sram["write_pj"]) * sram["men"] * scale
            least = min(sram["read_pj"], sram["write_pj"]) * sram["men"] * scale
            low, high = max(low, least), min(high, most)
        sram["access_mw"] = (low, high)
    return srams, groups


def span(pair, digits=3):
    low, high = pair
    if abs(high - low) < 0.5 * 10 ** -digits:
        return fmt(low, digits)
    return f"{fmt(low, digits)} to {fmt(high, digits)}"


def write_srams(analysis, out):
    srams, groups = sram_rows(analysis)
    if not srams:
        return
    level = analysis.level
    print(heading(f"{level}: SRAM accesses", "~"), file=out)
    rows = []
    for sram in srams:
        rows.append([f"{sram['name']} {sram['port']}", f"{sram['men']:.4f}", span(sram["reads"], 4),
                     span(sram["writes"], 4), f"{sram['read_pj']:.1f} / {sram['write_pj']:.1f}",
                     span(sram["access_mw"]), fmt(sram["figure_mw"]) if sram["port"] == "A" else "with A",
                     fmt(sram["independent_mw"])])
    print(table(["macro, port", "enable", "reads a cycle", "writes a cycle", "pJ read / write",
                 "access mW", "sign-off mW", "independent mW"], rows), file=out)
    print(file=out)
    shared = {}
    for sram in srams:
        if sram["basis"] == "shared":
            shared.setdefault((sram["ren_source"], sram["wen_source"]), []).append(sram)
    for key, members in shared.items():
        ren, wen = members[0]["ren"], members[0]["wen"]
        scale = members[0]["cycles"] * 1e-9
        total = (ren * members[0]["read_pj"] + wen * members[0]["write_pj"]) * scale
        names = ", ".join(item["name"].rsplit(".", 1)[0] for item in members)
        print(f"The macros {names} share their read and write enables, and their memory enables add up to "
              f"the read enable plus the write enable ({sum(item['men'] for item in members):.4f} against "
              f"{ren + wen:.4f}). Every access therefore enables one macro, and together they make "
              f"{ren:.4f} reads and {wen:.4f} writes a cycle, {fmt(total)} mW of access energy, against "
              f"{fmt(sum(item['figure_mw'] for item in members))} mW in sign-off's figures. The split "
              "between the macros is bounded by each one's own enable.", file=out)
        print(file=out)
    print("The enable is the duty of the memory enable (MEN) at the clock edge, and reads and writes are "
          "counted a clock cycle. Where a macro's memory enable equals its read enable plus its write "
          "enable, every enabled cycle is exactly one read or one write. The access energy is the kit "
          "Liberty's clock-pin energy for a read (MEN, REN, not WEN) and for a write (MEN, WEN, not REN) at "
          "the typical corner. The independent column is the same Liberty's clock-pin conditions weighted "
          "by the product of the enables' duties, as if they were independent, which is how an "
          "activity-annotated analysis weights them. Sign-off's figure is the macro's whole power.",
          file=out)
    print(file=out)


def clock_wire_caps(analysis):
    """Wire capacitance of each clock net from the typical parasitics, in pF."""
    path = need_file(analysis.spef)
    wanted = {net: net.replace("\\", "") for net in analysis.clock_nets}
    found = {}
    names = {}
    section = None
    progress(f"reading clock net capacitance from {path}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = "nets"
                elif line.strip():
                    key, _, name = line.strip().partition(" ")
                    name = name.replace("\\", "")
                    if name in wanted:
                        names[key] = name
                    continue
                else:
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise InputError(f"{path}: malformed net line {line.strip()!r}")
                name = names.get(fields[1], fields[1].replace("\\", ""))
                if name in wanted:
                    found[name] = float(fields[2])
    if "PIN_CAP NONE" not in open(path).read(2000):
        raise InputError(f"{path}: the net capacitance may include pins, which the wire share does not expect")
    missing = [net for net in wanted if net not in found]
    if missing:
        raise InputError(f"{path}: no parasitics for {len(missing)} clock nets, e.g. {missing[0]}")
    return found


def write_clock(analysis, out):
    level = analysis.level
    design = analysis.design
    trees = defaultdict(lambda: {"cells": 0, "masters": defaultdict(int), "power": [0.0, 0.0, 0.0, 0.0]})
    for name in analysis.clock_cells:
        roots = analysis.clock_cells[name]
        root, gate = sorted(roots, key=lambda item: (item[1] is None, str(item)))[0]
        if analysis.kind[name] == "clock gate":
            key = f"gate {name}"
        else:
            key = f"under {gate}" if gate else f"from {root}"
        tree = trees[key]
        tree["cells"] += 1
        tree["masters"][analysis.master(name)] += 1
        for index, value in enumerate(analysis.power(name)):
            tree["power"][index] += value
    rows = []
    totals = [0, 0.0, 0.0, 0.0]
    for key in sorted(trees, key=lambda item: -trees[item]["power"][3]):
        tree = trees[key]
        masters = ", ".join(f"{count} {master.replace('sg13g2_', '')}"
                            for master, count in sorted(tree["masters"].items(), key=lambda item: -item[1]))
        internal, switching, leakage, total = tree["power"]
        rows.append([key, str(tree["cells"]), masters, fmt(internal), fmt(switching), fmt(total)])
        totals[0] += tree["cells"]
        totals[1] += internal
        totals[2] += switching
        totals[3] += total
    rows.append(["all", str(totals[0]), "", fmt(totals[1]), fmt(totals[2]), fmt(totals[3])])
    print(heading(f"{level}: clock tree", "~"), file=out)
    print(table(["tree", "cells", "masters", "internal mW", "switching mW", "total mW"], rows), file=out)
    print(file=out)
    clock_group = analysis.figures["clock_power_mw"]
    caps = clock_wire_caps(analysis)
    wire = 0.0
    for net, cap in caps.items():
        activity = analysis.net_activity(net)
        if activity is None:
            raise InputError(f"no activity on clock net {net}")
        wire += 0.5 * cap * 1e-12 * analysis.volts ** 2 * activity[0] * 1e3
    print(f"The clock tree cells add up to {fmt(totals[3])} mW against sign-off's clock group of "
          f"{fmt(clock_group)} mW. Switching power on the clock nets, which the cells that drive them carry, "
          f"is {fmt(totals[2])} mW, {100 * totals[2] / clock_group:.1f}% of the clock group. Of that, the "
          f"wire alone (the typical parasitics' capacitance of the {len(caps)} nets at {analysis.volts:.2f} V "
          f"and each net's toggle rate) is {fmt(wire)} mW, {100 * wire / clock_group:.1f}% of the clock "
          "group, and the rest is the clock pins that the nets load. A cell belongs to the tree when it lies "
          "on the way back from a clock pin of a register, SRAM or clock gate to a port through buffers, "
          "inverters and clock gates, and it is listed under the nearest clock gate above it.", file=out)
    print(file=out)

    # Depth and shape of each tree
    rows = []
    sinks = defaultdict(list)
    for (name, pin), depth in analysis.sink_depth.items():
        root = analysis.sink_root[(name, pin)]
        sinks[root].append(depth)
    chains = defaultdict(lambda: [0, 0.0])
    delays = defaultdict(lambda: [0, 0.0, defaultdict(int)])
    for name in analysis.clock_cells:
        if analysis.kind[name] != "clock tree":
            continue
        root = sorted(analysis.clock_cells[name])[0][0]
        output = list(design.info(name)["outputs"])[0]
        loads = design.loads.get(design.pin_nets[(name, output)], [])
        if len(loads) == 1 and loads[0][0] != "port" and analysis.kind.get(loads[0][0]) == "clock tree":
            chains[root][0] += 1
            chains[root][1] += analysis.power(name)[3]
        if name.startswith("sram_read_clock"):
            delays[root][0] += 1
            delays[root][1] += analysis.power(name)[3]
            delays[root][2][analysis.master(name)] += 1
    for root in sorted(sinks):
        depths = sinks[root]
        delay = delays[root]
        masters = ", ".join(f"{count} {master.replace('sg13g2_', '')}" for master, count in delay[2].items())
        rows.append([root, str(len(depths)), f"{min(depths)} to {max(depths)}", f"{sum(depths) / len(depths):.1f}",
                     f"{chains[root][0]} ({fmt(chains[root][1])} mW)",
                     f"{delay[0]} {masters} ({fmt(delay[1])} mW)" if delay[0] else "none"])
    print(table(["root", "clock pins", "cells on a path", "mean", "single-load cells", "SRAM read delay cells"],
                rows), file=out)
    print(file=out)
    print("A path counts the tree's buffers, inverters and gates from the port to a clock pin. A single-load "
          "cell drives nothing but the next cell of the tree, so it adds delay without fanning out. The SRAM "
          "read delay cells (``sram_read_clock_*``) clock the registers of the SRAM outputs late.", file=out)
    print(file=out)

    # Registers behind each gate
    behind = defaultdict(lambda: defaultdict(int))
    flops = defaultdict(float)
    for name, kind in analysis.kind.items():
        if kind == "flop":
            gate = analysis.flop_gate(name)
            behind[gate][register_group(name)] += 1
            flops[gate] += analysis.power(name)[3]
    rows = []
    for gate in sorted(behind, key=lambda item: (item is not None, str(item))):
        count = sum(behind[gate].values())
        if gate is None:
            label = "no gate"
            duty = "always"
        else:
            label = gate
            enable = design.pin_nets[(gate, "GATE")]
            duty = f"{analysis.duty(enable):.4f}"
        rows.append([label, duty, str(count), str(len(behind[gate])), fmt(flops[gate])])
    print(table(["clock gate", "enable duty", "registers", "register groups", "their mW"], rows), file=out)
    print(file=out)

    # Hold buffers
    holds = [name for name in analysis.kind if re.match(r"hold\d+$", name)]
    if holds:
        masters = defaultdict(int)
        owners = defaultdict(int)
        power = 0.0
        on_clock = 0
        for name in holds:
            masters[analysis.master(name)] += 1
            power += analysis.power(name)[3]
            for owner in analysis.owner.get(name, [analysis.kind[name]]):
                owners[owner] += 1
            if analysis.kind[name] == "clock tree":
                on_clock += 1
        masters_text = ", ".join(f"{count} {master.replace('sg13g2_', '')}"
                                 for master, count in sorted(masters.items(), key=lambda item: -item[1]))
        owners_text = ", ".join(f"{owner} {count}" for owner, count in sorted(owners.items(), key=lambda item: -item[1]))
        print(f"Hold buffers are the cells that the hold repair names ``holdN``: {len(holds)} cells ({masters_text}), "
              f"{fmt(power)} mW, {on_clock} of them on a clock net. By the sinks that they feed: {owners_text}.",
              file=out)
        print(file=out)


def write_registers(analysis, out):
    level = analysis.level
    groups = analysis.registers()
    counts = analysis.register_counts
    by_unit = defaultdict(list)
    for group, entry in groups.items():
        by_unit[entry["unit"]].append((group, entry))
    print(heading(f"{level}: registers", "~"), file=out)
    print(f"Of the level's flip-flops, {counts['plain']} have no enable in synthesis and load every cycle. Of "
          f"those with an enable, {counts['bounded']} have a net in the netlist that forces the hold, and "
          f"{counts['unknown']} none within the cone that is searched.", file=out)
    print(file=out)
    for unit in sorted(by_unit, key=lambda item: -sum(entry["power"] for _, entry in by_unit[item])):
        rows = []
        entries = sorted(by_unit[unit], key=lambda item: -item[1]["power"])
        for group, entry in entries:
            if not entry["enable"]:
                load = "every cycle"
            elif entry["high"]:
                values = entry["high"]
                load = f"{sum(values) / len(values):.4f}"
                if max(values) - min(values) > 0.01:
                    load += f" ({min(values):.4f} to {max(values):.4f})"
                if entry["unknown"]:
                    load += f", {entry['unknown']} bits n/f"
            else:
                load = "not found"
            changes = entry["changes"]
            gates = [gate for gate in entry["gates"] if gate]
            clock = ", ".join(sorted(gate.rsplit(".", 2)[-2] for gate in gates))
            rows.append([group, str(entry["bits"]), fmt(entry["power"]), load, f"{max(changes):.4f}",
                         f"{sum(changes) / len(changes):.4f}", clock])
        total = sum(entry["power"] for _, entry in entries)
        print(heading(f"{unit} ({fmt(total)} mW in {sum(entry['bits'] for _, entry in entries)} flops)", "^"),
              file=out)
        print(table(["register", "bits", "mW", "load fraction", "changes, most", "changes, mean", "clock gate"],
                    rows), file=out)
        print(file=out)
    write_candidates(analysis, groups, out)
    print("The load fraction of a register with an enable is the duty of its select net, read with the "
          "polarity that the netlist gives it, as a mean over the group's bits, with the range where the bits "
          "differ. Every net in the cone of the flip-flop's D input whose value alone (or, failing that, "
          "together with one other net) makes D equal to Q bounds the load from above, and the tightest is "
          "taken. The change fractions are the output toggles a clock cycle. The most of any bit is a lower "
          "bound of the cycles in which the register changes, and the mean a lower bound of each bit's load "
          "fraction.", file=out)
    print(file=out)


def leaf_power(analysis):
    """Power of the leaf clock cells for each clock pin below them, by gate."""
    design = analysis.design
    power = defaultdict(float)
    sinks = defaultdict(int)
    driver = {}
    for name in analysis.clock_cells:
        if analysis.kind[name] != "clock tree" or name.startswith("sram_read_clock"):
            continue
        gate = sorted(analysis.clock_cells[name], key=lambda item: (item[1] is None, str(item)))[0][1]
        output = list(design.info(name)["outputs"])[0]
        loads = [load for load, _ in design.loads.get(design.pin_nets[(name, output)], [])
                 if load != "port" and analysis.kind.get(load) in ("flop", "macro", "clock gate")]
        if loads:
            power[gate] += analysis.power(name)[3]
            sinks[gate] += len(loads)
            for load in loads:
                driver[load] = name
    return {gate: power[gate] / sinks[gate] for gate in power}, driver


def write_candidates(analysis, groups, out):
    level = analysis.level
    per_sink, driver = leaf_power(analysis)
    design = analysis.design

    # SRAM read registers are clocked through delay cells of their own
    delay_power = 0.0
    delayed = {}
    for name in analysis.clock_cells:
        if name.startswith("sram_read_clock"):
            delay_power += analysis.power(name)[3]
    macros = {name.rsplit(".", 1)[0]: name for name, kind in analysis.kind.items()
              if kind == "macro" and analysis.master(name).startswith("RM_")}
    for name, kind in analysis.kind.items():
        if kind != "flop":
            continue
        net = design.pin_nets[(name, "CLK")]
        cell = design.drivers.get(net, ("", ""))[0]
        if cell.startswith("sram_read_clock"):
            delayed[name] = macros.get(name.rsplit(".", 1)[0])
    per_delayed = delay_power / len(delayed) if delayed else 0.0

    classes = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0.0, 0.0]))
    for name, macro in delayed.items():
        if macro is None:
            raise InputError(f"SRAM read register {name} has no macro beside it")
        port = "B" if f"{macro}.B_MEN" in analysis.activity and ".u_res" in macro and name.split(".")[-1].startswith("b_") else "A"
        load = analysis.activity[f"{macro}.{port}_MEN"][1]
        row = classes[unit_of(name, level)]["SRAM read registers, load the macro's enable"]
        power = analysis.power(name)[3]
        row[0] += 1
        row[1] += power
        row[2] += power * (1.0 - load)
        row[3] += per_delayed * (1.0 - load)
    for group, entry in groups.items():
        gates = [gate for gate in entry["gates"] if gate]
        changes = entry["changes"]
        if gates and len(entry["gates"]) == 1 and not entry["enable"] and max(changes) <= 0.05:
            duty = analysis.duty(design.pin_nets[(gates[0], "GATE")])
            load = min(1.0, max(changes) / duty) if duty else 1.0
            row = classes[entry["unit"]][f"behind {gates[0].rsplit('.', 1)[0]}, changes in at most 5% of cycles"]
            row[0] += entry["bits"]
            row[1] += entry["power"]
            row[2] += entry["power"] * (1.0 - load)
            row[3] += per_sink.get(gates[0], 0.0) * entry["bits"] * (1.0 - load)
            continue
        if gates or entry.get("delayed"):
            continue
        if entry["enable"] and entry["high"]:
            load = sum(entry["high"]) / len(entry["high"])
            if load <= 0.01:
                kind = "enable, load at most 1%"
            elif load <= 0.1:
                kind = "enable, load 1% to 10%"
            else:
                continue
        elif not entry["enable"] and max(changes) <= 0.05:
            load = max(changes)
            kind = "no enable, changes in at most 5% of cycles"
        else:
            continue
        row = classes[entry["unit"]][kind]
        row[0] += entry["bits"]
        row[1] += entry["power"]
        row[2] += entry["power"] * (1.0 - load)
        row[3] += per_sink.get(None, 0.0) * entry["bits"] * (1.0 - load)
    rows = []
    totals = [0, 0.0, 0.0, 0.0]
    for unit in sorted(classes, key=lambda item: -sum(row[2] for row in classes[item].values())):
        for kind, row in sorted(classes[unit].items()):
            rows.append([unit, kind, str(row[0]), fmt(row[1]), fmt(row[2]), fmt(row[3])])
            for index in range(4):
                totals[index] += row[index]
    rows.append(["all", "", str(totals[0]), fmt(totals[1]), fmt(totals[2]), fmt(totals[3])])
    print(heading(f"{level}: registers that load seldom", "^"), file=out)
    print(table(["unit", "registers", "flops", "mW", "flops' saving mW", "leaf saving mW"], rows), file=out)
    print(file=out)
    print(f"A gate enabled at the load fraction would save the flip-flops' power times one less the fraction, "
          f"and the leaf clock cells' share, {1000 * per_sink.get(None, 0.0):.2f} uW a flip-flop on the ungated "
          f"tree or {1000 * per_delayed:.2f} uW of SRAM read delay cells for a read register, in the same "
          "proportion, before the gates' own power. A read register is taken to load in the cycles in which "
          "its macro is enabled. For registers without an enable the "
          "fraction is the most that any bit changes, which a new enable can only exceed, so their saving is "
          "an upper bound.", file=out)
    print(file=out)


def update_record(path, level, text):
    begin = f".. begin tables {level}\n"
    end = f".. end tables {level}\n"
    with open(need_file(path)) as handle:
        record = handle.read()
    if record.count(begin) != 1 or record.count(end) != 1 or record.index(begin) > record.index(end):
        raise InputError(f"{path} has no single block of {level} tables between its markers")
    head, rest = record.split(begin)
    _, tail = rest.split(end)
    with open(path, "w") as handle:
        handle.write(head + begin + "\n" + text + end + tail)
    progress(f"tables of {level} written into {path}")


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run")
    parser.add_argument("--level", required=True, choices=["cta_meas", "cta_top"])
    parser.add_argument("--run", required=True, help="sign-off folder of the level")
    parser.add_argument("--sram-lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--out", help="reStructuredText file to write, standard output by default")
    parser.add_argument("--update", help="record whose generated block of this level is replaced")
    arguments = parser.parse_args()
    command = f"python3 scripts/power/breakdown.py --level {arguments.level} --run {arguments.run}"
    if arguments.update:
        command += f" --update {arguments.update}"
    try:
        analysis = Analysis(arguments.level, arguments.run, arguments.sram_lib)
        text = io.StringIO()
        write_tables(analysis, command, text)
        if arguments.update:
            update_record(arguments.update, arguments.level, text.getvalue())
        elif arguments.out:
            with open(arguments.out, "w") as handle:
                handle.write(text.getvalue())
        else:
            sys.stdout.write(text.getvalue())
    except InputError as error:
        print(f"breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
