#!/usr/bin/env python3
# Power intent against the routed netlists

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gate"))
from netlist import NetlistError, read_netlist  # noqa: E402


class UpfError(Exception):
    pass


def say(text):
    print(f"upf: {text}", flush=True)


# Split UPF text into commands of Tcl words, braces kept as nested groups
def commands(text):
    text = re.sub(r"\\\n", " ", text)
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = []
        position = 0
        while position < len(line):
            if line[position].isspace():
                position += 1
                continue
            if line[position] == "{":
                depth = 0
                start = position
                while position < len(line):
                    depth += {"{": 1, "}": -1}.get(line[position], 0)
                    position += 1
                    if depth == 0:
                        break
                if depth:
                    raise UpfError(f"line {number}: unbalanced braces")
                words.append(line[start + 1:position - 1].split())
                continue
            if line[position] in "[\"$;":
                raise UpfError(f"line {number}: '{line[position]}' is not read by this check")
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
        found.append((number, words))
    return found


# Options of one command as a dict of lists, with its first plain word
def options(number, words, repeatable=("-state",)):
    name = None
    values = {}
    index = 1
    while index < len(words):
        word = words[index]
        if isinstance(word, str) and word.startswith("-"):
            if index + 1 < len(words) and not (isinstance(words[index + 1], str) and words[index + 1].startswith("-")):
                values.setdefault(word, []).append(words[index + 1])
                index += 2
            else:
                values.setdefault(word, []).append(True)
                index += 1
            if word not in repeatable and len(values[word]) > 1:
                raise UpfError(f"line {number}: {word} given twice")
        elif name is None:
            name = word
            index += 1
        else:
            raise UpfError(f"line {number}: unexpected word {word}")
    return name, values


def single(values, key, number):
    if key not in values:
        raise UpfError(f"line {number}: {key} is missing")
    return values[key][0]


def as_list(value):
    return value if isinstance(value, list) else [value]


def read_upf(path):
    if not os.path.isfile(path):
        raise UpfError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    upf = {"top": None, "ports": set(), "nets": set(), "connected": {}, "domains": {}, "states": {},
           "psts": {}, "pst_states": {}, "isolation": {}, "controls": {}}
    known = {"upf_version", "set_design_top", "create_supply_port", "create_supply_net", "connect_supply_net",
             "create_power_domain", "set_domain_supply_net", "add_port_state", "create_pst", "add_pst_state",
             "set_isolation", "set_isolation_control"}
    for number, words in commands(text):
        command = words[0]
        if command not in known:
            raise UpfError(f"line {number}: command {command} is not read by this check")
        name, values = options(number, words)
        if command == "set_design_top":
            upf["top"] = name
        elif command == "create_supply_port":
            upf["ports"].add(name)
        elif command == "create_supply_net":
            upf["nets"].add(name)
        elif command == "connect_supply_net":
            upf["connected"][name] = as_list(single(values, "-ports", number))
        elif command == "create_power_domain":
            elements = as_list(values["-elements"][0]) if "-elements" in values else []
            upf["domains"][name] = {"elements": elements, "scope": "-include_scope" in values}
        elif command == "set_domain_supply_net":
            domain = upf["domains"].get(name)
            if domain is None:
                raise UpfError(f"line {number}: domain {name} is not created")
            domain["power"] = single(values, "-primary_power_net", number)
            domain["ground"] = single(values, "-primary_ground_net", number)
        elif command == "add_port_state":
            upf["states"][name] = {state[0]: state[1:] for state in values.get("-state", [])}
        elif command == "create_pst":
            upf["psts"][name] = as_list(single(values, "-supplies", number))
        elif command == "add_pst_state":
            upf["pst_states"][name] = (single(values, "-pst", number), as_list(single(values, "-state", number)))
        elif command == "set_isolation":
            upf["isolation"][name] = {
                "domain": single(values, "-domain", number),
                "elements": as_list(single(values, "-elements", number)),
                "power": single(values, "-isolation_power_net", number),
                "ground": single(values, "-isolation_ground_net", number),
                "clamp": single(values, "-clamp_value", number),
                "line": number,
            }
        elif command == "set_isolation_control":
            upf["controls"][name] = {
                "domain": single(values, "-domain", number),
                "signal": single(values, "-isolation_signal", number),
                "sense": single(values, "-isolation_sense", number),
                "location": single(values, "-location", number),
            }
    return upf


# Supplies, domains and supply states among themselves
def check_intent(upf, top_name, instance, partition):
    if upf["top"] != top_name:
        raise UpfError(f"the UPF's top is {upf['top']}, the netlist's {top_name}")
    for net, ports in upf["connected"].items():
        if net not in upf["nets"] or any(port not in upf["ports"] for port in ports):
            raise UpfError(f"supply net {net} connects to undeclared supplies")
    for port in upf["ports"]:
        if not any(port in ports for ports in upf["connected"].values()):
            raise UpfError(f"supply port {port} connects to no net")

    scoped = [name for name, domain in upf["domains"].items() if domain["scope"]]
    if len(scoped) != 1:
        raise UpfError(f"{len(scoped)} domains hold the top's scope, not one")
    switched = {}
    for name, domain in upf["domains"].items():
        for net in (domain.get("power"), domain.get("ground")):
            if net not in upf["nets"]:
                raise UpfError(f"domain {name} has the supply {net}, which is not created")
        for element in domain["elements"]:
            if instance.get(element) != partition:
                raise UpfError(f"domain {name} holds {element}, which is no instance of {partition}")
            switched[element] = name
    if not switched:
        raise UpfError("no domain holds the partition")
    listed = [f"{name} on {domain.get('power')}" for name, domain in upf["domains"].items()]
    say(f"domains: {', '.join(listed)}")

    # Every state of the table names a declared state of its supply
    on_everywhere = set(upf["ports"])
    for name, (pst, states) in upf["pst_states"].items():
        supplies = upf["psts"].get(pst)
        if supplies is None:
            raise UpfError(f"state {name} is in the undeclared table {pst}")
        if len(states) != len(supplies):
            raise UpfError(f"state {name} gives {len(states)} states for {len(supplies)} supplies")
        for supply, state in zip(supplies, states):
            if state not in upf["states"].get(supply, {}):
                raise UpfError(f"state {name} puts {supply} in {state}, which it does not have")
            if upf["states"][supply][state] == ["off"]:
                on_everywhere.discard(supply)
    if not upf["pst_states"]:
        raise UpfError("the UPF has no supply state table")
    say(f"supply states: {', '.join(sorted(upf['pst_states']))}; always on: {', '.join(sorted(on_everywhere))}")
    return scoped[0], switched, on_everywhere


# Liberty of the cells: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise UpfError(f"Liberty {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = match.end()
            following = text.find("\n  cell", start)
            body = text[start:following if following > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.DOTALL):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    missing = names - set(values)
    if missing:
        raise UpfError(f"function {function} needs {', '.join(sorted(missing))}")
    return bool(eval(expression, {"__builtins__": {}}, {name: bool(values[name]) for name in names}))


class Netlist:
    def __init__(self, module, cells, partition_module):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = {}

        # Join the nets that assigns tie together
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.net(left)] = self.net(right)

        for name, pins in module.instances.items():
            cell = module.cells[name]
            if cell == partition_module.name:
                directions = partition_module.directions
            elif cell in cells:
                directions = {pin: info[0] for pin, info in cells[cell].items()}
            else:
                directions = None
            for pin, bits in pins.items():
                direction = directions.get(pin) if directions is not None else None
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.drivers[self.net(bit)] = (name, pin, index)
                    else:
                        self.loads.setdefault(self.net(bit), []).append((name, pin, direction))

    def net(self, name):
        for _ in range(100):
            if name not in self.alias:
                return name
            name = self.alias[name]
        raise UpfError(f"the assigns of {name} form a loop")

    def function(self, name, pin):
        cell = self.module.cells[name]
        info = self.cells.get(cell, {}).get(pin)
        if info is None or info[1] is None:
            raise UpfError(f"{name} ({cell}) has no function on {pin}")
        return info[1]

    # Logic value of a net from the values of its start points, through combinational cells
    def value(self, net, starts, depth=0):
        net = self.net(net)
        if net in starts:
            return starts[net]
        if net in ("1'b0", "1'b1"):
            return net == "1'b1"
        if depth > 40 or net not in self.drivers:
            raise UpfError(f"net {net} is reached from no isolation register, port or constant")
        name, pin, _ = self.drivers[net]
        function = self.function(name, pin)
        if function in ("IQ", "IQN") or "int_" in function:
            raise UpfError(f"net {net} comes from the register or gate {name}, which is no isolation control")
        inputs = {}
        for other, bits in self.module.instances[name].items():
            if other != pin and other in re.findall(r"[A-Za-z_]\w*", function):
                inputs[other] = self.value(bits[0], starts, depth + 1)
        return evaluate(function, inputs)


def main():
    parser = argparse.ArgumentParser(description="check the UPF's domains, states and clamps against the routed netlists")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--meas-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition", default="cta_meas")
    parser.add_argument("--iso-register", default="u_iso.iso_n_q", help="register behind the isolation signal")
    parser.add_argument("--test-port", default="test_mode", help="port that opens every clamp in scan test")
    arguments = parser.parse_args()

    try:
        upf = read_upf(arguments.upf)
        say(f"read {arguments.upf}: {len(upf['domains'])} domains, {len(upf['isolation'])} isolation strategies")
        try:
            top_modules = read_netlist(arguments.top_netlist)
            partition_modules = read_netlist(arguments.meas_netlist)
        except NetlistError as error:
            raise UpfError(str(error))
        partition = partition_modules.get(arguments.partition)
        top = top_modules.get(upf["top"])
        if partition is None or top is None:
            raise UpfError(f"the netlists lack module {arguments.partition} or {upf['top']}")
        instance = {name: cell for name, cell in top.cells.items()}
        parent, switched, on_everywhere = check_intent(upf, top.name, instance, arguments.partition)

        # Every partition output bit in exactly one strategy
        outputs = {port for port, direction in partition.directions.items() if direction == "output"}
        strategy_of = {}
        for name, strategy in upf["isolation"].items():
            control = upf["controls"].get(name)
            if control is None:
                raise UpfError(f"isolation {name} has no control")
            if control["domain"] != strategy["domain"] or strategy["domain"] not in upf["domains"]:
                raise UpfError(f"isolation {name} names the domain {strategy['domain']} and its control {control['domain']}")
            if strategy["power"] not in upf["connected"] or not set(upf["connected"][strategy["power"]]) <= on_everywhere:
                raise UpfError(f"isolation {name} is supplied by {strategy['power']}, which is not on in every state")
            if control["location"] != "parent" or control["sense"] not in ("low", "high"):
                raise UpfError(f"isolation {name} is at {control['location']} with sense {control['sense']}")
            if strategy["clamp"] not in ("0", "1"):
                raise UpfError(f"isolation {name} clamps to {strategy['clamp']}")
            for element in strategy["elements"]:
                owner, _, port = element.partition("/")
                if switched.get(owner) != strategy["domain"] or port not in outputs:
                    raise UpfError(f"isolation {name} names {element}, which is no output of the domain {strategy['domain']}")
                if port in strategy_of:
                    raise UpfError(f"{element} is in the strategies {strategy_of[port]} and {name}")
                strategy_of[port] = name
        for port in sorted(outputs - set(strategy_of)):
            say(f"FAIL output {port} of {arguments.partition} is in no isolation strategy")
        if outputs - set(strategy_of):
            raise UpfError(f"{len(outputs - set(strategy_of))} partition outputs are not isolated")

        # The isolation signal as the specification builds it
        signals = {control["signal"] for control in upf["controls"].values()}
        senses = {control["sense"] for control in upf["controls"].values()}
        if len(signals) != 1 or len(senses) != 1:
            raise UpfError(f"the strategies use the signals {signals} with the senses {senses}")
        signal, sense = signals.pop(), senses.pop()
        say(f"isolation signal {signal}, active {sense}; taken as {arguments.iso_register} OR {arguments.test_port}")

        cells = read_liberty(arguments.liberty)
        netlist = Netlist(top, cells, partition)
        register_nets = {}
        for name, pins in top.instances.items():
            if name.startswith(arguments.iso_register) and top.cells[name] in cells:
                for pin, bits in pins.items():
                    function = cells[top.cells[name]].get(pin, (None, None))[1]
                    if function in ("IQ", "IQN"):
                        register_nets[bits[0]] = function == "IQN"
        if not register_nets:
            raise UpfError(f"no register {arguments.iso_register} in the top netlist")
        partition_instance = [name for name, cell in top.cells.items() if cell == arguments.partition][0]

        # Every clamp: forced to its value while the signal is active, transparent otherwise
        clamps = 0
        failures = 0
        for port in sorted(outputs):
            clamp_value = upf["isolation"][strategy_of[port]]["clamp"] == "1"
            bits = top.instances[partition_instance].get(port, [])
            names = partition.port_bits(port)
            if len(bits) != len(names):
                raise UpfError(f"{partition_instance}/{port} connects {len(bits)} bits of {len(names)}")
            for label, bit in zip(names, bits):
                try:
                    clamp, data_pin = follow_to_clamp(netlist, bit)
                    check_clamp(netlist, clamp, data_pin, clamp_value, register_nets, arguments.test_port, sense)
                    clamps += 1
                except UpfError as error:
                    say(f"FAIL {label}: {error}")
                    failures += 1
        if failures:
            raise UpfError(f"{failures} partition output bits are not clamped as the UPF states")
        say(f"{clamps} clamps match their strategies, each forced while {signal} is {'0' if sense == 'low' else '1'}")
    except UpfError as error:
        say(f"FAIL {error}")
        return 1
    say("PASS")
    return 0


# Follow a partition output through buffers to the one cell that it feeds
def follow_to_clamp(netlist, net):
    for _ in range(20):
        net = netlist.net(net)
        loads = [load for load in netlist.loads.get(net, []) if not netlist.module.cells[load[0]].startswith("sg13g2_antenna")]
        if len(loads) != 1:
            raise UpfError(f"net {net} has {len(loads)} loads besides antenna diodes, not one clamp")
        name, pin, direction = loads[0]
        if direction != "input":
            raise UpfError(f"net {net} enters {name}/{pin}, whose direction is unknown")
        outputs = [(other, info) for other, info in netlist.cells[netlist.module.cells[name]].items() if info[0] == "output"]
        if len(outputs) == 1 and outputs[0][1][1] == pin:
            net = netlist.module.instances[name][outputs[0][0]][0]
            continue
        return name, pin
    raise UpfError(f"net {net} passes more than 20 buffers")


def check_clamp(netlist, name, data_pin, clamp_value, register_nets, test_port, sense):
    cell = netlist.module.cells[name]
    outputs = [pin for pin, info in netlist.cells[cell].items() if info[0] == "output"]
    if len(outputs) != 1:
        raise UpfError(f"{name} ({cell}) has {len(outputs)} outputs")
    function = netlist.function(name, outputs[0])
    pins = netlist.module.instances[name]
    for register_value, test_value, data in itertools.product((0, 1), (0, 1), (0, 1)):
        starts = {netlist.net(net): register_value ^ inverted for net, inverted in register_nets.items()}
        starts[netlist.net(test_port)] = test_value
        values = {}
        for pin, bits in pins.items():
            if pin == data_pin:
                values[pin] = data
            elif pin != outputs[0]:
                values[pin] = netlist.value(bits[0], starts)
        signal = register_value | test_value
        active = signal == 0 if sense == "low" else signal == 1
        expected = clamp_value if active else data
        if evaluate(function, values) != bool(expected):
            raise UpfError(f"{name} ({cell}) gives {int(not expected)} for data {data} with the register at "
                           f"{register_value} and {test_port} at {test_value}")


if __name__ == "__main__":
    sys.exit(main())
