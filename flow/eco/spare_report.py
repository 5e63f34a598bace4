#!/usr/bin/env python3
"""Distance from each spare that a change used to the pins that it joins."""

import argparse
import re
import sys


def read_def(path):
    units = None
    places = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2 and words[1].isdigit():
                section = words[0]
            elif words[0] == "END":
                section = None
                current = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[words[1]] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                if current is not None:
                    for instance, _pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if instance != "PIN":
                            nets[current].append(instance)
                if words[-1] == ";":
                    current = None
    if units is None:
        sys.exit(f"spare_report: {path} gives no distance units")
    return units, places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the change's table of used spares")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units, places, nets = read_def(arguments.def_path)
    joined = {}
    for net, instances in nets.items():
        for instance in instances:
            joined.setdefault(instance, []).append(net)

    rows = []
    with open(arguments.spares) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["spare"]:
            sys.exit(f"spare_report: {arguments.spares} starts with {header}")
        for line in handle:
            spare, cell, _x, _y, purpose = line.rstrip("\n").split("\t")
            if spare not in places:
                sys.exit(f"spare_report: {spare} is not placed in {arguments.def_path}")
            cluster = spare.split("_")[1]
            role = spare.split("_", 2)[2]
            sx, sy = places[spare]
            farthest = 0.0
            far_net = ""
            for net in joined.get(spare, []):
                if re.match(r"spare_c\d+_low_\d+$", net):
                    continue
                for other in nets[net]:
                    if other == spare or other not in places:
                        continue
                    ox, oy = places[other]
                    distance = (abs(ox - sx) + abs(oy - sy)) / units
                    if distance > farthest:
                        farthest, far_net = distance, net
            if not far_net:
                sys.exit(f"spare_report: {spare} joins no design net")
            rows.append((cluster, role, cell, purpose, farthest, far_net))

    with open(arguments.output, "w") as handle:
        handle.write("cluster\trole\tcell\tpurpose\tfarthest_pin_um\tnet\n")
        for cluster, role, cell, purpose, farthest, net in rows:
            handle.write(f"{cluster}\t{role}\t{cell}\t{purpose}\t{farthest:.1f}\t{net}\n")
            print(f"spare_report: {cluster} {role:<9} {farthest:7.1f} um to the farthest pin of {net} ({purpose})")
    print(f"spare_report: {len(rows)} used spares, table {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
