#!/usr/bin/env python3
# Port slacks of two timing views side by side

import argparse
import sys


class TableError(Exception):
    pass


# Read 'port NAME DIRECTION setup start end hold start end' rows
def read_ports(path):
    ports = {}
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"{path} does not open: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9 or fields[0] != "port":
                raise TableError(f"{path}:{number}: unparsed line {line.strip()}")
            slacks = []
            for text in (fields[3], fields[6]):
                if text == "none":
                    slacks.append(None)
                else:
                    try:
                        slacks.append(float(text))
                    except ValueError:
                        raise TableError(f"{path}:{number}: slack '{text}' is no number")
            ports[fields[1]] = (fields[2], slacks[0], slacks[1])
    if not ports:
        raise TableError(f"{path} lists no port")
    return ports


# Differences of every port and side, in ns, with None where one side is untimed
def differences(first, second):
    if set(first) != set(second):
        missing = sorted(set(first) ^ set(second))
        raise TableError(f"the tables list different ports: {' '.join(missing[:10])}")
    found = []
    for port in sorted(first):
        for side, index in (("setup", 1), ("hold", 2)):
            a, b = first[port][index], second[port][index]
            if a is None and b is None:
                continue
            delta = None if a is None or b is None else b - a
            found.append((port, side, a, b, delta))
    return found


def main():
    parser = argparse.ArgumentParser(description="compare the port slacks of two timing views")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--label", default="ports")
    parser.add_argument("--tolerance", type=float, help="fail where a slack differs by more, in ns")
    arguments = parser.parse_args()

    try:
        found = differences(read_ports(arguments.first), read_ports(arguments.second))
    except TableError as error:
        print(f"handoff: FAIL {arguments.label}: {error}")
        return 1

    # Agreement within the tolerance, or a list of the largest differences
    worst = sorted(found, key=lambda item: -1e9 if item[4] is None else -abs(item[4]))
    if arguments.tolerance is not None:
        bad = [item for item in found if item[4] is None or abs(item[4]) > arguments.tolerance]
        for port, side, a, b, delta in bad[:10]:
            print(f"handoff: {arguments.label}: {port} {side} {a} against {b}")
        if bad:
            print(f"handoff: FAIL {arguments.label}: {len(bad)} of {len(found)} port slacks differ by more than "
                  f"{arguments.tolerance * 1000:g} ps")
            return 1
        print(f"handoff: {arguments.label}: {len(found)} port slacks agree within {arguments.tolerance * 1000:g} ps")
        return 0
    for port, side, a, b, delta in worst[:10]:
        print(f"{arguments.label}: {port} {side} {a} {b} {'untimed' if delta is None else f'{delta:+.4f}'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
