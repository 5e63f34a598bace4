#!/usr/bin/env python3
"""Lane accumulate paths"""

import argparse
import collections
import os
import re
import sys

from results import SessionError, number, read_session

CLOCK_EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$")
PATH_DELAY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(max_delay|min_delay)$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


def blocks(path):
    """Path blocks of a report, each a list of lines."""
    block = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Startpoint:") and block:
                yield block
                block = []
            if line.strip() or block:
                block.append(line)
    if block:
        yield block


def parse(block):
    """Start, end, group, launch and capture edge and slack of one path."""
    path = {"edges": [], "unconstrained": False, "exception": None, "slack": None, "lines": block}
    for index, line in enumerate(block):
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
        elif "(Path is unconstrained)" in line:
            path["unconstrained"] = True
        elif CLOCK_EDGE.match(line):
            match = CLOCK_EDGE.match(line)
            path["edges"].append((number(match.group(2), "clock edge"), match.group(3), match.group(4)))
        elif PATH_DELAY.match(line):
            path["exception"] = PATH_DELAY.match(line).group(3)
        elif SLACK.match(line):
            path["slack"] = number(SLACK.match(line).group(1), "slack")
    for key in ("start", "end", "group", "type"):
        if key not in path:
            raise SessionError(f"a path block lacks its {key}: {block[0]}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Judge the lane accumulate paths.")
    parser.add_argument("directory")
    parser.add_argument("--run", default="func_on.slow")
    parser.add_argument("--lanes", default="12 16 24", help="lane counts that the specification accepts")
    parser.add_argument("--bits", type=int, default=36, help="width of each accumulator")
    arguments = parser.parse_args()

    failures = []
    try:
        records, _ = read_session(arguments.directory, arguments.run, "lanes")
        period = None
        registers = {}
        for record in records:
            if record[0] == "period":
                period = number(record[1], "period")
            elif record[0] == "lane":
                registers[int(record[1])] = int(record[2])
            elif record[0] not in ("done",):
                raise SessionError(f"unparsed record {record}")
        if period is None or not registers:
            raise SessionError("the period or the lanes are missing")

        # Lanes and registers against the specification
        lane_count = len(registers)
        if sorted(registers) != list(range(lane_count)) or str(lane_count) not in arguments.lanes.split():
            failures.append(f"lanes {sorted(registers)} are not 0 to N-1 with N in {arguments.lanes}")
        for lane, count in sorted(registers.items()):
            if count != 2 * arguments.bits:
                failures.append(f"lane {lane} has {count} accumulator registers, not {2 * arguments.bits}")

        # Pairs that the netlist connects
        expected = {}
        with open(os.path.join(arguments.directory, "pairs.txt")) as handle:
            for line in handle:
                lane, start, end = line.rstrip("\n").split("\t")
                expected[(start, end)] = int(lane)
        reaching_self = {start for start, end in expected if start == end}
        for lane in registers:
            lane_registers = {start for (start, _), value in expected.items() if value == lane}
            missing = lane_registers - reaching_self
            if missing:
                failures.append(f"lane {lane}: {len(missing)} accumulators do not feed back to themselves, "
                                f"first {sorted(missing)[0]}")

        # Every reported path
        seen = set()
        worst = {}
        worst_path = None
        report = os.path.join(arguments.directory, "paths.rpt")
        if not os.path.isfile(report):
            raise SessionError(f"missing {report}")
        for block in blocks(report):
            path = parse(block)
            key = (path["start"], path["end"])
            if key not in expected:
                failures.append(f"a path that was not asked for: {path['start']} -> {path['end']}")
                continue
            lane = expected[key]
            if path["unconstrained"] or path["group"] == "unconstrained":
                failures.append(f"lane {lane}: unconstrained {path['start']} -> {path['end']}")
            elif path["exception"] or path["group"] != "clk_core":
                failures.append(f"lane {lane}: {path['exception'] or path['group']} covers "
                                f"{path['start']} -> {path['end']}")
            elif (len(path["edges"]) != 2 or path["edges"][0] != (0.0, "clk_core", "rise")
                  or path["edges"][1] != (period, "clk_core", "rise")):
                failures.append(f"lane {lane}: {path['start']} -> {path['end']} is not timed from 0 to "
                                f"{period} ns on clk_core: {path['edges']}")
            elif path["slack"] is None:
                raise SessionError(f"no slack in the path {path['start']} -> {path['end']}")
            else:
                if path["slack"] <= 0:
                    failures.append(f"lane {lane}: slack {path['slack']:.3f} ns on {path['start']} -> {path['end']}")
                if lane not in worst or path["slack"] < worst[lane]:
                    worst[lane] = path["slack"]
                if worst_path is None or path["slack"] < worst_path["slack"]:
                    worst_path = path
            if key in seen:
                failures.append(f"lane {lane}: {path['start']} -> {path['end']} is reported twice")
            seen.add(key)
        missing = set(expected) - seen
        if missing:
            start, end = sorted(missing)[0]
            failures.append(f"{len(missing)} connected pairs have no timed path, first {start} -> {end}")
    except (SessionError, OSError, ValueError) as error:
        failures.append(str(error))
        worst, worst_path = {}, None

    # Worst slack by lane
    if worst:
        print(f"sta-lanes: {len(seen)} accumulator paths in {len(worst)} lanes, single-cycle on clk_core ({period} ns)")
        by_value = collections.OrderedDict(sorted(worst.items()))
        for first in range(0, len(by_value), 8):
            row = list(by_value.items())[first:first + 8]
            print("  " + "  ".join(f"lane {lane:2d} {slack:6.3f}" for lane, slack in row))
        print(f"sta-lanes: worst slack {worst_path['slack']:.3f} ns, {worst_path['start']} -> {worst_path['end']}")
        for line in worst_path["lines"]:
            print(f"  {line}")

    for failure in failures[:20]:
        print(f"sta-lanes: {failure}")
    if failures:
        print(f"sta-lanes: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("sta-lanes: PASS")


if __name__ == "__main__":
    main()
