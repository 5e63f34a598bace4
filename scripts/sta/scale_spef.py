#!/usr/bin/env python3
"""Parasitics scaled for a corner"""

import argparse
import os
import re
import sys

UNIT = re.compile(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)\s*$")


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with its capacitance unit scaled.")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--check", default="sta", help="name that starts every printed line")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    def fail(message):
        print(f"{arguments.check}: FAIL {message}")
        sys.exit(1)

    if not os.path.isfile(arguments.source) or os.path.getsize(arguments.source) == 0:
        fail(f"missing or empty parasitics {arguments.source}")

    # Keep a copy that is newer than its source and made with the same scale
    stamp = f"{arguments.target}.scale"
    key = f"{arguments.scale} {os.path.abspath(arguments.source)}"
    if (os.path.isfile(arguments.target) and os.path.isfile(stamp)
            and os.path.getmtime(arguments.target) > os.path.getmtime(arguments.source)):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"{arguments.check}: {arguments.target} is up to date")
                return

    # Scale the one capacitance unit line in the header
    # A coupling capacitor is written under each of its two nets. The
    # extraction writes some with the other net's node first, beside the
    # antenna diodes of the top's partition pins, which the timer then looks
    # for in the wrong net and warns about; those lines get their nodes in
    # the order of the net they stand under.
    os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
    units = 0
    turned = 0
    net = None
    pins = set()
    section = ""
    partial = f"{arguments.target}.part"
    with open(arguments.source) as source, open(partial, "w") as target:
        for number, line in enumerate(source, 1):
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins = set()
                section = "net"
            elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = line.split()[0]
            elif section == "*CONN" and line.startswith(("*I ", "*P ")):
                pins.add(line.split()[1])
            elif section == "*CAP":
                fields = line.split()
                if len(fields) == 4:
                    def own(node):
                        return node in pins or node.startswith(f"{net}:")
                    if not own(fields[1]) and own(fields[2]):
                        line = f"{fields[0]} {fields[2]} {fields[1]} {fields[3]}\n"
                        turned += 1
            if line.startswith("*C_UNIT"):
                match = UNIT.match(line)
                if not match:
                    fail(f"{arguments.source}:{number}: unparsed capacitance unit: {line.strip()}")
                if units:
                    fail(f"{arguments.source}:{number}: a second capacitance unit line")
                line = f"*C_UNIT {float(match.group(1)) * arguments.scale:.6g} {match.group(2)}\n"
                units += 1
            target.write(line)
    if units != 1:
        fail(f"{arguments.source}: no *C_UNIT line in the header")
    os.replace(partial, arguments.target)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{arguments.check}: {arguments.target} has the capacitance of {arguments.source} times {arguments.scale}, "
          f"{turned} coupling capacitors turned to their net's order")


if __name__ == "__main__":
    main()
