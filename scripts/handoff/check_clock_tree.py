#!/usr/bin/env python3
# Clock tree values of the timing models against sign-off's clock arrivals

import argparse
import os
import sys

from liberty import TREE_TYPES, Library, LibertyError

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class RunError(Exception):
    pass


# Clocks, register arrivals and the slews of block clock pins of one sign-off timing run
def read_run(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    clocks = {}
    sinks = {}
    slews = {}
    try:
        handle = open(path)
    except OSError as error:
        raise RunError(f"{path} does not open: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock":
                    clocks[fields[1]] = fields[4:]
                elif fields[0] == "sink":
                    sinks.setdefault(fields[1], []).append(float(fields[3]))
                elif fields[0] == "register" and len(fields) == 8:
                    slews[fields[1]] = (float(fields[6]), float(fields[7]))
            except (IndexError, ValueError):
                raise RunError(f"{path}:{number}: unparsed line {line.strip()}")
    if not clocks or not sinks:
        raise RunError(f"{path} lists no clock or no clock arrival")
    return clocks, sinks, slews


# Arrival of a clock at its own input port, which is the delay of the port's
# driving cell in sign-off's run: the early and late rising arrivals that
# its setup and hold reports print on the port's line, within one period
def port_arrival(run, mode, corner, port, period):
    times = []
    for report in ("setup.rpt", "hold.rpt"):
        path = os.path.join(run, "timing", mode, corner, report)
        try:
            handle = open(path)
        except OSError as error:
            raise RunError(f"{path} does not open: {error}")
        with handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 4 and fields[-3:] == ["^", port, "(in)"]:
                    try:
                        times.append(float(fields[-4]) % period)
                    except ValueError:
                        raise RunError(f"{path}: unparsed line {line.strip()}")
    if not times:
        raise RunError(f"{run} at {corner}: no report line gives the arrival at the clock port {port}")
    return (min(times) + max(times)) / 2


def clock_period(run, mode, corner, clock):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) > 2 and fields[1] == clock:
                try:
                    return float(fields[2])
                except ValueError:
                    raise RunError(f"{path}: unparsed line {line.strip()}")
    raise RunError(f"{path} gives no period of clock {clock}")


# Earliest and latest rising arrivals at block clock pins from the package's own session
def block_arrivals(path):
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        raise RunError(f"{path} does not open: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "block" and len(fields) >= 7 and fields[3] == "rise":
                try:
                    found[fields[2]] = (float(fields[5]), float(fields[6]))
                except ValueError:
                    raise RunError(f"{path}:{number}: unparsed line {line.strip()}")
    return found


def port_clocks(clocks, path):
    found = {}
    for clock, sources in clocks.items():
        if len(sources) != 1:
            raise RunError(f"{path}: clock {clock} has the sources {sources}, not one port")
        found[sources[0]] = clock
    return found


# Compare every clock tree value of one model with the arrivals that it stands for
def compare(label, trees, arrivals, slews, tolerance_rise, tolerance_fall):
    failed = 0
    checked = 0
    if not trees:
        print(f"FAIL {label}: no clock pin has clock tree values")
        return 1, 0
    for pin, groups in sorted(trees.items()):
        if pin not in arrivals:
            print(f"FAIL {label}: clock pin {pin} has no arrivals in sign-off's run")
            failed += 1
            continue
        earliest, latest = arrivals[pin]
        for kind in TREE_TYPES:
            if not any(key[0] == kind for key in groups):
                print(f"FAIL {label}: clock pin {pin} has no {kind}")
                failed += 1
        for (kind, sense, edge), table in sorted(groups.items()):
            slew = slews.get(pin, (0.0, 0.0))[0 if edge == "rise" else 1]
            value = table.at(slew)
            reference = earliest if kind == TREE_TYPES[0] else latest
            tolerance = tolerance_rise if edge == "rise" else tolerance_fall
            difference = value - reference
            verdict = "ok" if abs(difference) <= tolerance else "FAIL"
            print(f"{verdict:4s} {label} {pin} {kind:19s} {sense:14s} {edge:4s} {value:8.4f} ns, "
                  f"sign-off {reference:8.4f} ns, difference {difference:+8.4f} (at most {tolerance:g})")
            checked += 1
            if verdict != "ok":
                failed += 1
        for sense in ("positive_unate", "negative_unate"):
            for edge in ("rise", "fall"):
                low = groups.get((TREE_TYPES[0], sense, edge))
                high = groups.get((TREE_TYPES[1], sense, edge))
                if low and high:
                    slew = slews.get(pin, (0.0, 0.0))[0 if edge == "rise" else 1]
                    if low.at(slew) > high.at(slew):
                        print(f"FAIL {label} {pin} {sense} {edge}: the min value {low.at(slew):.4f} ns is above "
                              f"the max value {high.at(slew):.4f} ns")
                        failed += 1
    return failed, checked


def pairs(items):
    found = {}
    for item in items:
        if "=" not in item or item.split("=", 1)[0] not in CORNERS:
            raise RunError(f"'{item}' is not CORNER=PATH with a corner of {', '.join(CORNERS)}")
        corner, path = item.split("=", 1)
        found[corner] = path
    if set(found) != set(CORNERS):
        raise RunError(f"models are given for {sorted(found)}, not for every corner")
    return found


def main():
    parser = argparse.ArgumentParser(description="compare the timing models' clock tree values with sign-off")
    parser.add_argument("--top-liberty", action="append", required=True, help="CORNER=PATH of the top's model")
    parser.add_argument("--meas-liberty", action="append", required=True, help="CORNER=PATH of the partition's view")
    parser.add_argument("--top-run", required=True, help="sign-off run of the top")
    parser.add_argument("--meas-run", required=True, help="sign-off run of the partition")
    parser.add_argument("--top-arrivals", action="append", required=True,
                        help="CORNER=PATH of the package session's arrivals, with the partition's clock pins")
    parser.add_argument("--partition", default="u_meas", help="instance of the partition in the top")
    parser.add_argument("--mode", default="func_on")
    parser.add_argument("--tolerance-rise", type=float, required=True)
    parser.add_argument("--tolerance-fall", type=float, required=True)
    arguments = parser.parse_args()
    failed = 0
    checked = 0
    try:
        top_models = pairs(arguments.top_liberty)
        meas_models = pairs(arguments.meas_liberty)
        top_arrivals = pairs(arguments.top_arrivals)
        for short, corner in CORNERS.items():
            top_clocks, top_sinks, top_slews = read_run(arguments.top_run, arguments.mode, corner)
            meas_clocks, meas_sinks, _ = read_run(arguments.meas_run, arguments.mode, corner)
            top_ports = port_clocks(top_clocks, arguments.top_run)
            meas_ports = port_clocks(meas_clocks, arguments.meas_run)

            # Partition: its registers from its clock pins, at the slew that the top gives them
            # Sign-off's arrivals count from the input of the port's driving cell, and the
            # view's values from the pin, so the driver's delay is taken off.
            arrivals = {}
            slews = {}
            drives = {}
            for port, clock in meas_ports.items():
                if clock not in meas_sinks:
                    raise RunError(f"{arguments.meas_run} at {corner}: clock {clock} reaches no register")
                drives[port] = port_arrival(arguments.meas_run, arguments.mode, corner, port,
                                            clock_period(arguments.meas_run, arguments.mode, corner, clock))
                arrivals[port] = (min(meas_sinks[clock]) - drives[port], max(meas_sinks[clock]) - drives[port])
                pin = f"{arguments.partition}/{port}"
                if pin not in top_slews:
                    raise RunError(f"{arguments.top_run} at {corner}: no slew at the partition's clock pin {pin}")
                slews[port] = top_slews[pin]
            result = compare(f"cta_meas {short}", Library(meas_models[short]).clock_trees(), arrivals, slews,
                             arguments.tolerance_rise, arguments.tolerance_fall)
            failed += result[0]
            checked += result[1]

            # Top: its own registers and the partition's on each clock that reaches both
            # The partition's registers arrive at its clock pin's arrival in the top
            # plus their arrivals from that pin.
            pins = block_arrivals(top_arrivals[short])
            arrivals = {}
            for port, clock in top_ports.items():
                early = list(top_sinks.get(clock, []))
                late = list(early)
                if port in meas_ports:
                    pin = f"{arguments.partition}/{port}"
                    if pin not in pins:
                        raise RunError(f"{top_arrivals[short]}: no rising arrival at the partition's clock pin {pin}")
                    pin_early, pin_late = pins[pin]
                    inner = [time - drives[port] for time in meas_sinks[meas_ports[port]]]
                    early += [pin_early + time for time in inner]
                    late += [pin_late + time for time in inner]
                if not early:
                    raise RunError(f"{arguments.top_run} at {corner}: clock {clock} reaches no register")
                arrivals[port] = (min(early), max(late))
            result = compare(f"cta_top {short}", Library(top_models[short]).clock_trees(), arrivals, {},
                             arguments.tolerance_rise, arguments.tolerance_fall)
            failed += result[0]
            checked += result[1]
    except (RunError, LibertyError, OSError) as error:
        print(f"FAIL clock tree values: {error}")
        return 1
    if failed:
        print(f"FAIL clock tree values: {failed} of {checked} values differ from sign-off's arrivals")
        return 1
    print(f"PASS clock tree values: {checked} values agree with sign-off's arrivals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
