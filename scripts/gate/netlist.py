# Netlist reader for the gate-level checks

import os
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
  | (?P<string>"[^"]*")
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, origin):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{origin}:{line}: cannot read '{match.group()}'")
        yield kind, match.group()


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.cells = {}
        self.assigns = []

    def port_bits(self, port):
        if port not in self.widths:
            return [port]
        high, low = self.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


class Parser:
    def __init__(self, text, origin):
        self.items = list(tokens(text, origin))
        self.position = 0
        self.origin = origin

    def peek(self):
        if self.position >= len(self.items):
            return None, None
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.origin}: unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.origin}: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # One connection: a net, a bit of a bus, a constant or a concatenation, as a list of bits
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            width, signed, base, body = re.fullmatch(r"(\d+)'([sS]?)([bBoOdDhH])(.+)", value).groups()
            width = int(width)
            body = body.replace("_", "").lower()
            bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base.lower())
            if bits_per_digit is None:
                text = f"{int(body):b}"
            else:
                text = "".join(d * bits_per_digit if d in "xz?" else f"{int(d, 16):0{bits_per_digit}b}" for d in body)
            text = text[-width:].rjust(width, "0")
            return [f"1'b{bit}" for bit in text]
        if kind in ("word", "escaped"):
            self.take()
            name = plain(value) if kind == "escaped" else value
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take())
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            if name in module.widths:
                return module.port_bits(name)
            return [name]
        raise NetlistError(f"{self.origin}: cannot read the connection at '{value}'")

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek()[1] == "(":
            self.take("(")
            while True:
                value = self.take()
                if value == ")":
                    break
                if value != ",":
                    module.ports.append(plain(value))
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                width = None
                if self.peek()[1] == "[":
                    width = self.range_()
                while True:
                    name = plain(self.take())
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                        if width:
                            module.widths[name] = width
                    if self.take() == ";":
                        break
                continue
            if value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.origin}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
                continue
            if kind in ("word", "escaped"):
                cell = plain(self.take())
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.origin}: parameters on instance of {cell}")
                name = plain(self.take())
                pins = {}
                self.take("(")
                while True:
                    value = self.take()
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    if value != ".":
                        raise NetlistError(f"{self.origin}: instance {name} has connections by order")
                    pin = plain(self.take())
                    self.take("(")
                    if self.peek()[1] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = self.expression(module)
                    self.take(")")
                self.take(";")
                if name in module.instances:
                    raise NetlistError(f"{self.origin}: instance {name} appears twice")
                module.instances[name] = pins
                module.cells[name] = cell
                continue
            raise NetlistError(f"{self.origin}: cannot read the statement at '{value}'")

    def modules(self):
        found = {}
        while self.peek()[1] is not None:
            kind, value = self.peek()
            if value == "module":
                module = self.module()
                found[module.name] = module
            else:
                raise NetlistError(f"{self.origin}: expected a module, found '{value}'")
        return found


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    modules = Parser(text, path).modules()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


# Pin directions and sequential cells of the kit's models
def read_cell_models(paths):
    directions = {}
    sequential = set()
    pattern = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"cell models {path} are missing")
        with open(path) as handle:
            text = handle.read()
        for match in pattern.finditer(text):
            name, body = match.group(1), match.group(3)
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.MULTILINE):
                for pin in declaration.group(3).split(","):
                    pins[pin.strip()] = declaration.group(1)
            directions[name] = pins
            if re.search(r"^\s*reg\s+notifier\s*;", body, re.MULTILINE):
                sequential.add(name)
    return directions, sequential


class Design:
    """One netlist module with the pin directions of every cell that it instantiates."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.drivers = {}
        self.inputs = None
        for instance, pins in module.instances.items():
            cell = module.cells[instance]
            if cell not in directions:
                raise NetlistError(f"instance {instance} is a {cell}, which no model describes")
            for pin, bits in pins.items():
                if directions[cell].get(pin) == "output":
                    for bit in bits:
                        if bit in self.drivers:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.drivers[bit] = (instance, pin)

    def input_ports(self):
        if self.inputs is None:
            self.inputs = set()
            for port, direction in self.module.directions.items():
                if direction == "input":
                    self.inputs.update(self.module.port_bits(port))
        return self.inputs

    # Follow a clock pin back to an input port through buffers, inverters and clock gates
    def clock_source(self, instance, pin="CLK"):
        inputs = self.input_ports()
        bits = self.module.instances[instance].get(pin, [])
        if len(bits) != 1:
            return None, False
        net = bits[0]
        inverted = False
        for _ in range(64):
            if net in inputs:
                return net, inverted
            if net not in self.drivers:
                return None, inverted
            driver, _ = self.drivers[net]
            cell = self.module.cells[driver]
            if cell.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = self.module.instances[driver]["A"][0]
            elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = self.module.instances[driver]["A"][0]
            elif cell.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
                net = self.module.instances[driver]["CLK"][0]
            else:
                return None, inverted
        return None, inverted

    # Follow a net back through buffers and inverters to an input port or to the cell pin that drives it
    def logic_source(self, net):
        inputs = self.input_ports()
        inverted = False
        for _ in range(64):
            if net in inputs or net.startswith("1'b"):
                return net, inverted
            if net not in self.drivers:
                return None, inverted
            driver, pin = self.drivers[net]
            cell = self.module.cells[driver]
            if cell.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = self.module.instances[driver]["A"][0]
            elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = self.module.instances[driver]["A"][0]
            else:
                return (driver, pin), inverted
        return None, inverted


def net_text(name):
    simple = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name)
    return name if simple else f"\\{name} "


# Hierarchical reference to an instance of a netlist below a scope
def reference(scope, instance):
    simple = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance)
    return f"{scope}.{instance}" if simple else f"{scope}.\\{instance} "


def kit_models(pdk_root):
    base = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    cells = [os.path.join(base, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    srams = [os.path.join(base, "sg13g2_sram", "verilog", name) for name in (
        "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    return cells, srams
