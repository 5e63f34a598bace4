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
# Each sink is a clock pin with its rising arrival.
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
                    sinks.setdefault(fields[1], []).append((fields[2], float(fields[3])))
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


# Earliest and latest rising arrivals at block clock pins from the package's own session,
# and the sense of every clock pin: negative_unate where the pin rises on the falling
# edge of its clock's source, as a flip-flop behind an inverter does
def block_arrivals(path):
    found = {}
    senses = {}
    try:
        handle = open(path)
    except OSError as error:
        raise RunError(f"{path} does not open: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                continue
            if fields[0] not in ("register", "block", "macro") or len(fields) != 8 \
                    or fields[3] not in ("rise", "fall") or fields[4] not in ("rise", "fall"):
                raise RunError(f"{path}:{number}: unparsed line {line.strip()}")
            if fields[3] != "rise":
                continue
            # The timer escapes the brackets of a register's name; sign-off's rows do not
            senses[fields[2].replace("\\", "")] = "positive_unate" if fields[4] == "rise" else "negative_unate"
            if fields[0] == "block":
                try:
                    found[fields[2]] = (float(fields[5]), float(fields[6]))
                except ValueError:
                    raise RunError(f"{path}:{number}: unparsed line {line.strip()}")
    if not senses:
        raise RunError(f"{path} lists no clock pin")
    return found, senses


def port_clocks(clocks, path):
    found = {}
    for clock, sources in clocks.items():
        if len(sources) != 1:
            raise RunError(f"{path}: clock {clock} has the sources {sources}, not one port")
        found[sources[0]] = clock
    return found


# Earliest and latest arrival of each sense: [(pin, time, sense)] -> {sense: (earliest, latest)}
def by_sense(items):
    found = {}
    for _, time, sense in items:
        low, high = found.get(sense, (time, time))
        found[sense] = (min(low, time), max(high, time))
    return found


# Compare every clock tree value of one model with the arrivals that it stands for
# A value of one sense stands for the registers reached that way alone: the
# earliest and latest of them are its references. arrivals gives each clock
# pin {sense: (earliest, latest)}.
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
        for kind in TREE_TYPES:
            if not any(key[0] == kind for key in groups):
                print(f"FAIL {label}: clock pin {pin} has no {kind}")
                failed += 1
        for (kind, sense, edge), table in sorted(groups.items()):
            slew = slews.get(pin, (0.0, 0.0))[0 if edge == "rise" else 1]
            value = table.at(slew)
            if sense not in arrivals[pin]:
                print(f"FAIL {label} {pin} {kind} {sense} {edge}: no register of sign-off's run is reached "
                      f"that way")
                failed += 1
                continue
            earliest, latest = arrivals[pin][sense]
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
                # Every register of the partition is clocked on the rising edge of its clock port
                arrivals[port] = by_sense([(name, time - drives[port], "positive_unate")
                                           for name, time in meas_sinks[clock]])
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
            # plus their arrivals from that pin. Each register counts under the sense
            # in which the package's session reaches its clock pin.
            pins, senses = block_arrivals(top_arrivals[short])
            arrivals = {}
            for port, clock in top_ports.items():
                early = []
                late = []
                for name, time in top_sinks.get(clock, []):
                    name = name.replace("\\", "")
                    if name not in senses:
                        raise RunError(f"{top_arrivals[short]}: no arrival at sign-off's clock pin {name} of {clock}")
                    early.append((name, time, senses[name]))
                    late.append((name, time, senses[name]))
                if port in meas_ports:
                    pin = f"{arguments.partition}/{port}"
                    if pin not in pins:
                        raise RunError(f"{top_arrivals[short]}: no rising arrival at the partition's clock pin {pin}")
                    pin_early, pin_late = pins[pin]
                    inner = [(name, time - drives[port]) for name, time in meas_sinks[meas_ports[port]]]
                    early += [(name, pin_early + time, senses[pin]) for name, time in inner]
                    late += [(name, pin_late + time, senses[pin]) for name, time in inner]
                if not early:
                    raise RunError(f"{arguments.top_run} at {corner}: clock {clock} reaches no register")
                lows = by_sense(early)
                highs = by_sense(late)
                arrivals[port] = {sense: (lows[sense][0], highs[sense][1]) for sense in lows}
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
