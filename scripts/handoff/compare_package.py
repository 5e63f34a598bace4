#!/usr/bin/env python3
# Package comparison against a reference package or its digest

import argparse
import collections
import difflib
import hashlib
import json
import os
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) (.*)\[get_ports \{([^}]+)\}\]\s*$")
LATENCY = re.compile(r"^# (\S+): early (-?[\d.]+) ns, late (-?[\d.]+) ns, at (\S+)$")
SDC_NAME = re.compile(r"^cta_top_(\w+)_(slow|typ|fast)\.sdc$")
DIGITS = 4


class DigestError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise DigestError(f"missing or empty file {path}")
    return path


def number(word, where):
    try:
        return round(float(word), DIGITS)
    except ValueError:
        raise DigestError(f"{where}: '{word}' is no number")


# Outline and pins of the one macro of an abstract, in file order
def read_lef(path):
    macro = None
    pin = None
    port = None
    blockage = False
    with open(need(path)) as handle:
        lines = handle.read().split("\n")
    for number_, raw in enumerate(lines, 1):
        where = f"{path}:{number_}"
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise DigestError(f"{where}: a second macro {words[1]}")
            macro = {"name": words[1], "class": None, "foreign": None, "origin": [0.0, 0.0], "size": None,
                     "pins": []}
            continue
        if macro is None:
            continue
        if blockage:
            blockage = words != ["END"]
            continue
        if port is not None:
            if keyword == "END":
                pin["ports"].append(port)
                port = None
            elif keyword == "LAYER":
                port.append({"layer": words[1], "shapes": []})
            elif keyword in ("RECT", "POLYGON"):
                if not port:
                    raise DigestError(f"{where}: a shape before any layer")
                values = [number(word, where) for word in words[1:] if word != "MASK"]
                port[-1]["shapes"].append([keyword.lower()] + values)
            else:
                raise DigestError(f"{where}: unread line in a port: {raw.strip()}")
            continue
        if pin is not None:
            if keyword == "END":
                if words[1:] != [pin["name"]]:
                    raise DigestError(f"{where}: pin {pin['name']} ends as {' '.join(words[1:])}")
                macro["pins"].append(pin)
                pin = None
            elif keyword == "PORT":
                port = []
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = words[1]
            elif not keyword.startswith("ANTENNA"):
                raise DigestError(f"{where}: unread line in pin {pin['name']}: {raw.strip()}")
            continue
        if keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "ports": []}
        elif keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword == "FOREIGN":
            macro["foreign"] = " ".join(words[1:])
        elif keyword == "ORIGIN":
            macro["origin"] = [number(words[1], where), number(words[2], where)]
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise DigestError(f"{where}: unread size {raw.strip()}")
            macro["size"] = [number(words[1], where), number(words[3], where)]
        elif keyword == "OBS":
            blockage = True
        elif keyword in ("SYMMETRY", "SITE", "PROPERTY"):
            macro[keyword.lower()] = " ".join(words[1:])
        elif keyword == "END" and words[1:] == [macro["name"]]:
            macro["ended"] = True
            break
        else:
            raise DigestError(f"{where}: unread line {raw.strip()}")
    if macro is None or macro["size"] is None or not macro["pins"] or not macro.pop("ended", False):
        raise DigestError(f"{path} holds no whole macro with a size and pins")
    return macro


# Port delays of one constraint file, with the latencies that its header gives
def read_sdc(path):
    latencies = {}
    delays = {}
    with open(need(path)) as handle:
        for number_, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = LATENCY.match(line)
            if match:
                latencies[match.group(1)] = [float(match.group(2)), float(match.group(3)), match.group(4)]
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            if not match:
                raise DigestError(f"{path}:{number_}: unparsed port delay {line}")
            command, value, options, port = match.groups()
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", options)
            sides = [side for side in ("min", "max") if f"-{side}" in options.split()]
            if not clock or len(sides) != 1:
                raise DigestError(f"{path}:{number_}: a port delay without one clock and one of -min or -max")
            edge = "fall" if "-clock_fall" in options.split() else "rise"
            kind = "input" if command == "set_input_delay" else "output"
            key = f"{port} {kind} {clock.group(1)} {edge} {sides[0]}"
            if key in delays:
                raise DigestError(f"{path}:{number_}: a second delay for {key}")
            delays[key] = number(value, f"{path}:{number_}")
    if not delays:
        raise DigestError(f"{path} sets no port delay")
    return {"latencies": latencies, "delays": delays}


def digest_package(package):
    manifest = os.path.join(package, "manifest.txt")
    commit = None
    with open(need(manifest)) as handle:
        for line in handle:
            if line.startswith("commit: "):
                commit = line.split()[1]
    if not commit:
        raise DigestError(f"{manifest} names no commit")
    upf = need(os.path.join(package, "upf", "cta_top.upf"))
    with open(upf, "rb") as handle:
        content = handle.read()
    constraints = {}
    folder = os.path.join(package, "sdc")
    for name in sorted(os.listdir(folder)):
        match = SDC_NAME.match(name)
        if not match:
            raise DigestError(f"{folder}/{name} is no constraint file of a mode and corner")
        constraints[f"{match.group(1)} {match.group(2)}"] = read_sdc(os.path.join(folder, name))
    if not constraints:
        raise DigestError(f"{folder} holds no constraint file")
    return {"commit": commit,
            "lef": read_lef(os.path.join(package, "lef", "cta_top.lef")),
            "upf": {"sha256": hashlib.sha256(content).hexdigest(), "lines": content.decode().split("\n")},
            "sdc": constraints}


def load(path):
    if os.path.isdir(path):
        return digest_package(path)
    with open(need(path)) as handle:
        digest = json.load(handle)
    for key in ("commit", "lef", "upf", "sdc"):
        if key not in digest:
            raise DigestError(f"{path} is no package digest: it lacks {key}")
    return digest


def shape_text(shape):
    return f"{shape[0]} " + " ".join(f"{value:g}" for value in shape[1:])


# Differences of outline and pins, each a line
def compare_lef(new, old):
    found = []
    for key in ("name", "class", "foreign", "origin", "size", "symmetry", "site"):
        if new.get(key) != old.get(key):
            found.append(f"outline {key}: {old.get(key)} -> {new.get(key)}")
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    old_pins = {pin["name"]: pin for pin in old["pins"]}
    for name in sorted(set(old_pins) - set(new_pins)):
        found.append(f"pin {name}: removed")
    for name in sorted(set(new_pins) - set(old_pins)):
        found.append(f"pin {name}: added")
    common_new = [name for name in new_pins if name in old_pins]
    common_old = [name for name in old_pins if name in new_pins]
    if common_new != common_old:
        at = next(index for index, (first, second) in enumerate(zip(common_new, common_old)) if first != second)
        found.append(f"pin order: from position {at + 1}, {common_old[at]} was next and now {common_new[at]} is")
    for name in common_old:
        first, second = old_pins[name], new_pins[name]
        for key in ("direction", "use", "shape"):
            if first.get(key) != second.get(key):
                found.append(f"pin {name}: {key} {first.get(key)} -> {second.get(key)}")
        before = [(layer["layer"], shape_text(shape)) for port in first["ports"] for layer in port
                  for shape in layer["shapes"]]
        after = [(layer["layer"], shape_text(shape)) for port in second["ports"] for layer in port
                 for shape in layer["shapes"]]
        if len(first["ports"]) != len(second["ports"]):
            found.append(f"pin {name}: {len(first['ports'])} ports -> {len(second['ports'])}")
        if before != after:
            gone = collections.Counter(before) - collections.Counter(after)
            new_shapes = collections.Counter(after) - collections.Counter(before)
            if not gone and not new_shapes:
                found.append(f"pin {name}: the same shapes in another order")
            for (layer, text), count in sorted(gone.items()):
                found.append(f"pin {name}: {layer} {text} removed" + (f" ({count} times)" if count > 1 else ""))
            for (layer, text), count in sorted(new_shapes.items()):
                found.append(f"pin {name}: {layer} {text} added" + (f" ({count} times)" if count > 1 else ""))
    return found


def compare_upf(new, old):
    if new["sha256"] == old["sha256"]:
        return []
    found = [f"UPF SHA-256 {old['sha256'][:16]} -> {new['sha256'][:16]}"]
    for line in difflib.unified_diff(old["lines"], new["lines"], "reference", "package", lineterm="", n=1):
        found.append(f"UPF {line}")
    return found


# Port delay moves, grouped by mode, corner, clock, direction, edge, side and move
def compare_sdc(new, old):
    found = []
    for name in sorted(set(old) - set(new)):
        found.append(f"constraints {name}: removed")
    for name in sorted(set(new) - set(old)):
        found.append(f"constraints {name}: added")
    for name in sorted(set(old) & set(new)):
        first, second = old[name]["delays"], new[name]["delays"]
        for key in sorted(set(first) - set(second)):
            found.append(f"constraints {name} {key}: removed (was {first[key]:.4f} ns)")
        for key in sorted(set(second) - set(first)):
            found.append(f"constraints {name} {key}: added ({second[key]:.4f} ns)")
        groups = collections.defaultdict(list)
        for key in sorted(set(first) & set(second)):
            if first[key] != second[key]:
                port, rest = key.split(" ", 1)
                groups[(rest, first[key], second[key])].append(port)
        for (rest, before, after), ports in sorted(groups.items()):
            kind, clock = rest.split()[:2]
            budget = ""
            if clock in old[name]["latencies"] and clock in new[name]["latencies"]:
                side = 1 if rest.endswith("max") else 0
                sign = -1 if kind == "input" else 1
                first_budget = before + sign * old[name]["latencies"][clock][side]
                second_budget = after + sign * new[name]["latencies"][clock][side]
                budget = (f", budget {first_budget:.4f} -> {second_budget:.4f} ns" if
                          abs(second_budget - first_budget) > 0.00015 else f", budget {second_budget:.4f} ns kept")
            found.append(f"constraints {name} {rest}: {before:.4f} -> {after:.4f} ns ({after - before:+.4f}{budget}) "
                         f"on {len(ports)} ports: {' '.join(ports)}")
    return found


def command_digest(arguments):
    digest = digest_package(arguments.package)
    digest = {"generated": f"written by scripts/handoff/compare_package.py digest from the package built at commit "
                           f"{digest['commit'][:12]}; do not edit", **digest}
    # Write each innermost list on one line
    text = re.sub(r"\[\s*([^\[\]{}]*?)\s*\]", lambda match: "[" + " ".join(match.group(1).split()) + "]",
                  json.dumps(digest, indent=1))
    with open(arguments.output, "w") as handle:
        handle.write(text + "\n")
    print(f"compare: wrote {arguments.output}: {len(digest['lef']['pins'])} pins, {len(digest['sdc'])} constraint files",
          flush=True)
    return 0


def command_compare(arguments):
    print(f"compare: package {arguments.package} against {arguments.reference}", flush=True)
    new = load(arguments.package)
    old = load(arguments.reference)
    print(f"compare: package at commit {new['commit'][:12]}, reference at commit {old['commit'][:12]}", flush=True)
    failing = compare_lef(new["lef"], old["lef"]) + compare_upf(new["upf"], old["upf"])
    moves = compare_sdc(new["sdc"], old["sdc"])
    for line in failing:
        print(f"DIFF {line}")
    for line in moves:
        print(f"MOVE {line}")
    pins = len(new["lef"]["pins"])
    shapes = sum(len(layer["shapes"]) for pin in new["lef"]["pins"] for port in pin["ports"] for layer in port)
    print(f"compare: {pins} pins with {shapes} shapes and the outline, the UPF, and "
          f"{sum(len(item['delays']) for item in new['sdc'].values())} port delays in {len(new['sdc'])} constraint files",
          flush=True)
    if failing:
        print(f"FAIL the abstract or the UPF differs from the reference in {len(failing)} lines")
        return 1
    print(f"PASS the abstract's outline and pins and the UPF equal the reference; {len(moves)} groups of port delays "
          f"moved")
    return 0


def main():
    parser = argparse.ArgumentParser(description="compare a hand-off package with a reference")
    commands = parser.add_subparsers(dest="command", required=True)
    digest = commands.add_parser("digest", help="write the digest of a package")
    digest.add_argument("package")
    digest.add_argument("--output", required=True)
    compare = commands.add_parser("compare", help="compare a package with a package or a digest")
    compare.add_argument("package")
    compare.add_argument("--reference", required=True)
    arguments = parser.parse_args()
    try:
        return command_digest(arguments) if arguments.command == "digest" else command_compare(arguments)
    except (DigestError, OSError, ValueError, KeyError) as error:
        print(f"FAIL compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
