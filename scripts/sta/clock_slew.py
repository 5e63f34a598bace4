#!/usr/bin/env python3
"""Clock path slew limits"""

import argparse
import os
import re
import sys

from results import SessionError, antenna_cells, number, read_session

NUMBER = re.compile(r"^[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?$")
NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def commands(text):
    """Commands of a constraint file with their first line numbers, comments left out."""
    joined = []
    start = None
    for number_, line in enumerate(text.splitlines(), 1):
        if start is None:
            start = number_
            joined = []
        if line.endswith("\\"):
            joined.append(line[:-1])
            continue
        joined.append(line)
        command = " ".join(joined).strip()
        if command and not command.startswith("#"):
            yield start, command
        start = None


def tokens(command):
    """Words of a command, with brackets and braces kept whole."""
    words, word, depth = [], "", 0
    for character in command:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        raise ValueError("unbalanced brackets")
    if word:
        words.append(word)
    return words


def clocks_of(word):
    """Clock names of [get_clocks NAMES] or [all_clocks], or None."""
    if word == "[all_clocks]":
        return ["*"]
    match = re.match(r"^\[get_clocks\s+(.+)\]$", word)
    if not match:
        return None
    names = match.group(1).strip()
    if names.startswith("{") and names.endswith("}"):
        names = names[1:-1]
    names = names.split()
    if not names or not all(NAME.match(name) for name in names):
        return None
    return names


def parse_limit(words):
    """Value, transitions and clocks of a set_max_transition that limits clock paths, or None for another limit.

    A limit on clocks without -data_path binds their clock paths too, so it counts.
    """
    strict = "-clock_path" in words
    value, edges, clocks, data_path = None, [], None, False
    for word in words[1:]:
        if word == "-clock_path":
            continue
        if word == "-data_path":
            data_path = True
        elif word in ("-rise", "-fall"):
            edges.append(word[1:])
        elif NUMBER.match(word) and value is None:
            value = float(word)
        elif clocks_of(word) is not None and clocks is None:
            clocks = clocks_of(word)
        elif strict:
            raise ValueError(f"unparsed word {word}")
        else:
            return None
    if strict and (value is None or clocks is None or data_path):
        raise ValueError("a value and clocks are needed")
    if not strict and (data_path or clocks is None or value is None):
        return None
    return value, edges or ["rise", "fall"], clocks


def scan(arguments):
    limits = []
    failures = []
    for entry in arguments.files:
        level, mode, path = entry.split(":", 2)
        if not os.path.isfile(path):
            failures.append(f"missing constraint file {path}")
            continue
        with open(path) as handle:
            text = handle.read()
        for line, command in commands(text):
            if "max_transition" not in command:
                continue
            words = tokens(command) if command.count("[") == command.count("]") else []
            if not words or words[0] != "set_max_transition":
                failures.append(f"{path}:{line}: max_transition in a form that is not read: {command}")
                continue
            try:
                limit = parse_limit(words)
            except ValueError as error:
                failures.append(f"{path}:{line}: unparsed clock path limit ({error}): {command}")
                continue
            if limit is None:
                print(f"sta-slew: {level} {mode}: {path}:{line}: not a clock path limit: {command}")
                continue
            value, edges, clocks = limit
            for clock in clocks:
                for edge in edges:
                    limits.append((level, mode, clock, edge, value, f"{path}:{line}"))
            print(f"sta-slew: {level} {mode}: {path}:{line}: {value} ns on the clock paths of {' '.join(clocks)} "
                  f"({', '.join(edges)})")

    for failure in failures:
        print(f"sta-slew: {failure}")
    if failures:
        print(f"sta-slew: FAIL ({len(failures)} findings)")
        sys.exit(1)
    with open(arguments.output, "w") as handle:
        for limit in limits:
            handle.write("\t".join(str(value) for value in limit) + "\n")
    if not limits:
        print(f"sta-slew: no constraint file of {len(arguments.files)} limits clock slew with "
              "set_max_transition -clock_path, so there is nothing to measure")
        print("sta-slew: PASS")


def judge(arguments):
    failures = []
    rows = []
    try:
        antennas = antenna_cells(arguments.layouts)
    except SessionError as error:
        failures.append(str(error))
        antennas = {}
    for name in arguments.runs.split():
        try:
            records, _ = read_session(arguments.directory, name, "slew", antennas)
        except SessionError as error:
            failures.append(str(error))
            continue
        for record in records:
            if record[0] == "clock" and len(record) == 7:
                clock, limit, pins, worst, worst_pin, over = record[1:]
                rows.append((name, clock, float(limit), int(pins), number(worst, "slew"), worst_pin, int(over)))
                if int(pins) == 0:
                    failures.append(f"{name}: no clock tree pin of {clock}")
                if int(over):
                    failures.append(f"{name}: {over} pins of {clock} over {limit} ns, worst {worst} ns at {worst_pin}")
            elif record[0] not in ("run", "over", "done"):
                failures.append(f"{name}: unparsed record {record}")
    print(f"{'session':26} {'clock':9} {'limit ns':>8} {'pins':>6} {'worst ns':>8} {'over':>5}  worst pin")
    for name, clock, limit, pins, worst, worst_pin, over in rows:
        print(f"{name:26} {clock:9} {limit:8.3f} {pins:6d} {worst:8.3f} {over:5d}  {worst_pin}")
    for failure in failures:
        print(f"sta-slew: {failure}")
    if failures:
        print(f"sta-slew: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("sta-slew: PASS")


def main():
    parser = argparse.ArgumentParser(description="Read clock slew limits from constraints, or judge their sessions.")
    commands_ = parser.add_subparsers(dest="command", required=True)
    scan_parser = commands_.add_parser("scan")
    scan_parser.add_argument("--output", required=True)
    scan_parser.add_argument("files", nargs="+", help="LEVEL:MODE:FILE")
    judge_parser = commands_.add_parser("judge")
    judge_parser.add_argument("directory")
    judge_parser.add_argument("--runs", required=True)
    judge_parser.add_argument("--def", dest="layouts", action="append", help="LEVEL=DEF, whose antenna diodes the netlist lacks")
    arguments = parser.parse_args()
    if arguments.command == "scan":
        scan(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
