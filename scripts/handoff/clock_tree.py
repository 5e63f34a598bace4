#!/usr/bin/env python3
# Clock tree values of the top's timing model

import argparse
import sys

from liberty import TREE_TYPES, Library, LibertyError

OPPOSITE = {"rise": "fall", "fall": "rise"}


class ArrivalError(Exception):
    pass


# Read the session's 'port', 'register' and 'block' rows
def read_arrivals(path):
    ports = {}
    pins = []
    try:
        handle = open(path)
    except OSError as error:
        raise ArrivalError(f"{path} does not open: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    ports[fields[1]] = fields[2]
                elif fields[0] in ("register", "block", "macro") and len(fields) == 8:
                    pins.append({"kind": fields[0], "clock": fields[1], "pin": fields[2], "edge": fields[3],
                                 "source": fields[4], "early": float(fields[5]), "late": float(fields[6]),
                                 "slew": float(fields[7])})
                else:
                    raise ValueError
            except ValueError:
                raise ArrivalError(f"{path}:{number}: unparsed line {line.strip()}")
    if not ports or not pins:
        raise ArrivalError(f"{path} lists no clock or no clock pin")
    return ports, pins


def sense_of(source, edge):
    return "positive_unate" if source == edge else "negative_unate"


# {(clock, type, sense, edge): (value, pin)} over the registers and the partition's registers
def tree_values(pins, partition):
    found = {}

    def keep(clock, kind, sense, edge, value, pin):
        key = (clock, kind, sense, edge)
        if key not in found or (value < found[key][0] if kind == TREE_TYPES[0] else value > found[key][0]):
            found[key] = (value, pin)

    for item in pins:
        if item["kind"] == "macro":
            continue
        # Take a register's arrival midway between early and late, as sign-off does
        # The two differ without derates too, because the timer reads the low end of
        # each pin's capacitance range on early paths and the high end on late ones.
        if item["kind"] == "register":
            sense = sense_of(item["source"], item["edge"])
            middle = (item["early"] + item["late"]) / 2
            keep(item["clock"], TREE_TYPES[0], sense, item["edge"], middle, item["pin"])
            keep(item["clock"], TREE_TYPES[1], sense, item["edge"], middle, item["pin"])
            continue
        name = item["pin"].split("/")[-1]
        if name not in partition:
            raise ArrivalError(f"the partition's view has no clock tree values on {name}")
        reached = False
        for (kind, inner, edge), table in partition[name].items():
            start = edge if inner == "positive_unate" else OPPOSITE[edge]
            if start != item["edge"]:
                continue
            sense = "positive_unate" if (inner == "positive_unate") == (item["source"] == item["edge"]) \
                else "negative_unate"
            arrival = item["early"] if kind == TREE_TYPES[0] else item["late"]
            keep(item["clock"], kind, sense, edge, arrival + table.at(item["slew"]), f"{item['pin']} (partition)")
            reached = True
        if not reached:
            raise ArrivalError(f"the partition's view has no clock tree value from a {item['edge']} at {name}")
    return found


# Partition's clock port and the midway arrival of each register from it
def read_partition_arrivals(path):
    port = None
    registers = []
    try:
        handle = open(path)
    except OSError as error:
        raise ArrivalError(f"{path} does not open: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "port" and len(fields) == 4:
                    port = (float(fields[2]), float(fields[3]))
                elif fields[0] == "register" and len(fields) == 4:
                    registers.append(((float(fields[2]) + float(fields[3])) / 2, fields[1]))
                else:
                    raise ValueError
            except ValueError:
                raise ArrivalError(f"{path}:{number}: unparsed line {line.strip()}")
    if port is None or not registers:
        raise ArrivalError(f"{path} lists no clock port or no register")
    return port, [(time - port[0], name) for time, name in registers]


# Shift the partition view's clock tree tables to its registers' arrivals
# The view writer takes the SRAM clock pins among its registers, so its min
# value can stand for an SRAM that is clocked before every register. Each
# table keeps its slope over the slew and is moved to the measured arrival
# at the slew of the measurement; a falling-edge table moves with its
# rising one.
def rewrite_partition(liberty, arrivals, output):
    (_, slew), registers = read_partition_arrivals(arrivals)
    earliest = min(registers)
    latest = max(registers)
    view = Library(liberty)
    trees = view.clock_trees()
    if set(trees) != {"clk_core"}:
        raise ArrivalError(f"{liberty}: clock tree values on {sorted(trees)}, not on clk_core alone")
    groups = trees["clk_core"]
    edits = []
    for (kind, sense, edge), table in sorted(groups.items()):
        rising = groups.get((kind, sense, "rise"))
        if rising is None:
            raise ArrivalError(f"{liberty}: clk_core has a {kind} {sense} {edge} value and no rising one")
        target, where = earliest if kind == TREE_TYPES[0] else latest
        shift = target - rising.at(slew)
        edits.append((table.start, table.end,
                      'values("' + ",".join(f"{value + shift:.5f}" for value in table.values) + '")'))
        print(f"clock_tree: cta_meas clk_core {kind} {sense} {edge}: {table.at(slew):.5f} -> "
              f"{table.at(slew) + shift:.5f} ns at a slew of {slew:.4f} ns, {where}", flush=True)
    text = view.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"clock_tree: wrote {output} from {len(registers)} registers", flush=True)
    return output


# Replace every clock tree value of the model by the measured one
def command_model(arguments):
    ports, pins = read_arrivals(arguments.arrivals)
    partition_liberty = arguments.partition_liberty
    if arguments.partition_arrivals:
        partition_liberty = rewrite_partition(partition_liberty, arguments.partition_arrivals,
                                              arguments.partition_output)
    partition = Library(partition_liberty).clock_trees()
    values = tree_values(pins, partition)
    model = Library(arguments.liberty)
    trees = model.clock_trees()
    clocks = {port: clock for clock, port in ports.items()}
    edits = []
    written = set()
    for pin, groups in sorted(trees.items()):
        if pin not in clocks:
            raise ArrivalError(f"{arguments.liberty}: clock pin {pin} is the source of no measured clock")
        clock = clocks[pin]
        for (kind, sense, edge), table in sorted(groups.items()):
            key = (clock, kind, sense, edge)
            if key not in values:
                raise ArrivalError(f"{arguments.liberty}: pin {pin} has a {kind} {sense} {edge} value, "
                                   f"and no register of {clock} is reached that way")
            if table.axis:
                raise ArrivalError(f"{arguments.liberty}: pin {pin} {kind} {sense} {edge} is no scalar")
            value, where = values[key]
            edits.append((table.start, table.end, f'values("{value:.5f}")'))
            written.add(key)
            print(f"clock_tree: {pin} {kind} {sense} {edge}: {table.values[0]:.5f} -> {value:.5f} ns at {where}",
                  flush=True)
    macros = [item for item in pins if item["kind"] == "macro" and item["edge"] == "rise"]
    for clock in sorted({item["clock"] for item in macros}):
        times = [item for item in macros if item["clock"] == clock]
        print(f"clock_tree: {clock} reaches {len(times)} SRAM clock pins, left out, from "
              f"{min(item['early'] for item in times):.5f} to {max(item['late'] for item in times):.5f} ns", flush=True)
    missing = sorted(set(values) - written)
    if missing:
        raise ArrivalError(f"{arguments.liberty} lacks the clock tree values "
                           + ", ".join(" ".join(key) for key in missing))
    text = model.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"clock_tree: wrote {arguments.output} with {len(edits)} clock tree values", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="write measured clock tree values into the top's timing model")
    parser.add_argument("--liberty", required=True, help="the model as the timer wrote it")
    parser.add_argument("--arrivals", required=True, help="the session's clock arrivals")
    parser.add_argument("--partition-liberty", required=True, help="the partition's view at the same corner")
    parser.add_argument("--partition-arrivals", help="arrivals inside the partition, to rewrite its view from")
    parser.add_argument("--partition-output", help="the rewritten view of the partition")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if bool(arguments.partition_arrivals) != bool(arguments.partition_output):
        parser.error("--partition-arrivals and --partition-output go together")
    try:
        return command_model(arguments)
    except (ArrivalError, LibertyError, OSError) as error:
        print(f"clock_tree: FAIL {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
