#!/usr/bin/env python3
# Antenna areas on the pins of the abstract

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "gate"))
from netlist import NetlistError, read_netlist  # noqa: E402

LISTED = 5
SUPPLY_USES = ("POWER", "GROUND")
DIODE_CELLS = ("sg13g2_antennanp",)
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ANTENNA = re.compile(rf"(ANTENNA(?:PARTIALMETALAREA|PARTIALMETALSIDEAREA|PARTIALCUTAREA|DIFFAREA|GATEAREA"
                     rf"|MAXAREACAR|MAXSIDEAREACAR|MAXCUTCAR)) ({NUMBER})(?: LAYER (\S+))? ;")
PLAIN = re.compile(rf"(DIRECTION \w+|USE \w+|SHAPE \w+|PORT|END|LAYER \S+|RECT(?: +{NUMBER}){{4}}|CLASS \w+) ?;?")


class AntennaError(Exception):
    pass


def say(text):
    print(f"antennas: {text}", flush=True)


# Pins of the one macro, with every antenna statement in its order
def read_pins(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise AntennaError(f"missing or empty file {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise AntennaError(f"{path} holds {len(macros)} macros, not one")
    pins = {}
    name = None
    for number, line in enumerate(lines, 1):
        start = re.fullmatch(r"  PIN (\S+)", line)
        if start:
            name = start.group(1)
            if name in pins:
                raise AntennaError(f"{path}:{number}: pin {name} appears twice")
            pins[name] = {"direction": None, "use": None, "statements": []}
            continue
        if name is None:
            continue
        if line == f"  END {name}":
            name = None
            continue
        text = " ".join(line.split())
        found = ANTENNA.fullmatch(text)
        if found:
            pins[name]["statements"].append((found.group(1), float(found.group(2)), found.group(3)))
            continue
        found = re.fullmatch(r"ANTENNAMODEL (OXIDE\d) ;", text)
        if found:
            pins[name]["statements"].append(("ANTENNAMODEL", found.group(1), None))
            continue
        if not PLAIN.fullmatch(text):
            raise AntennaError(f"{path}:{number}: cannot read '{line.strip()}' in pin {name}")
        found = re.fullmatch(r"(DIRECTION|USE) (\w+) ;", text)
        if found:
            pins[name][found.group(1).lower()] = found.group(2)
    if name is not None:
        raise AntennaError(f"{path}: pin {name} has no END")
    if not pins:
        raise AntennaError(f"{path} has no pins")
    return pins


def same(left, right):
    if len(left) != len(right):
        return False
    for (keyword, value, layer), (other_keyword, other_value, other_layer) in zip(left, right):
        if keyword != other_keyword or layer != other_layer:
            return False
        if isinstance(value, str) or isinstance(other_value, str):
            if value != other_value:
                return False
        elif abs(value - other_value) > 1e-6:
            return False
    return True


# Port bits that reach a cell other than a diode, or an assignment
def connected_bits(netlist_path):
    try:
        modules = read_netlist(netlist_path)
    except (NetlistError, OSError) as error:
        raise AntennaError(str(error))
    if "cta_top" not in modules:
        raise AntennaError(f"{netlist_path} does not define cta_top")
    top = modules["cta_top"]
    bits = set()
    for instance, pins in top.instances.items():
        if top.cells[instance] in DIODE_CELLS:
            continue
        for connection in pins.values():
            bits.update(connection)
    for left, right in top.assigns:
        bits.update((left, right))
    return bits


def check(lef_path, reference_path, netlist_path):
    say(f"reading {lef_path} against the flow's abstract {reference_path}")
    pins = read_pins(lef_path)
    reference = read_pins(reference_path)
    only_lef = sorted(set(pins) - set(reference))
    only_reference = sorted(set(reference) - set(pins))
    if only_lef or only_reference:
        raise AntennaError(f"the pins differ, only in {lef_path}: {' '.join(only_lef[:8]) or 'none'}, "
                           f"only in {reference_path}: {' '.join(only_reference[:8]) or 'none'}")
    signals = sorted(name for name, pin in pins.items() if pin["use"] not in SUPPLY_USES)
    inputs = [name for name in signals if pins[name]["direction"] == "INPUT"]
    if not signals:
        raise AntennaError(f"{lef_path} has no signal pins")
    for name in signals:
        if pins[name]["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            raise AntennaError(f"pin {name} has no direction")
    say(f"{len(signals)} signal pins ({len(inputs)} inputs) and {len(pins) - len(signals)} supply pins")

    # Find the pins without areas or with other figures
    connected = connected_bits(netlist_path)
    no_diffusion, no_gate, differ, idle = [], [], [], []
    for name in signals:
        keywords = {statement[0] for statement in pins[name]["statements"]}
        if "ANTENNADIFFAREA" not in keywords:
            no_diffusion.append(name)
        if name in inputs and "ANTENNAGATEAREA" not in keywords:
            (no_gate if name in connected else idle).append(name)
        if not same(pins[name]["statements"], reference[name]["statements"]):
            differ.append(name)
    failed = sorted(set(no_diffusion) | set(no_gate) | set(differ))
    for label, names in (("pins without a diffusion area", no_diffusion),
                         ("inputs without a gate area that reach a cell", no_gate),
                         ("pins whose statements differ from the flow's abstract", differ)):
        if names:
            say(f"{label} ({len(names)}): {' '.join(names[:LISTED])}{' ...' if len(names) > LISTED else ''}")
    if idle:
        say(f"inputs without a gate area that reach no cell but a diode ({len(idle)}): {' '.join(idle)}")
    if failed:
        say(f"FAIL {len(failed)} of {len(signals)} signal pins: {len(no_diffusion)} without a diffusion area, "
            f"{len(no_gate)} inputs without a gate area, {len(differ)} differ from the flow's abstract")
        return False
    statements = sum(len(pins[name]["statements"]) for name in signals)
    say(f"every signal pin carries a diffusion area, {len(inputs) - len(idle)} of {len(inputs)} inputs a gate area")
    say(f"PASS {len(signals)} signal pins checked, {statements} statements equal to the flow's abstract")
    return True


def main():
    parser = argparse.ArgumentParser(description="check the antenna statements on the abstract's signal pins")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True, help="the flow's abstract of the same layout")
    parser.add_argument("--netlist", required=True, help="netlist of the top, for inputs that reach no cell")
    arguments = parser.parse_args()
    try:
        return 0 if check(arguments.lef, arguments.reference, arguments.netlist) else 1
    except AntennaError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
