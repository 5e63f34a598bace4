#!/usr/bin/env python3
"""Utilization and clock table"""

import argparse
import sys

from results import SessionError, antenna_cells, number, read_session


def load(directory, level, mode, corner, antennas):
    records, _ = read_session(directory, f"{level}.{mode}.{corner}", "layout", antennas)
    run = {"area": None, "clocks": {}, "ports": {}}
    for record in records:
        kind = record[0]
        if kind == "area" and len(record) == 6:
            run["area"] = tuple(number(value, "area") for value in record[1:5]) + (int(record[5]),)
        elif kind == "clock" and len(record) == 6:
            run["clocks"][record[1]] = (int(record[2]),) + tuple(number(value, "latency") for value in record[3:6])
        elif kind == "port" and len(record) == 3 and record[2] == "0":
            run["ports"][record[1]] = None
        elif kind == "port" and len(record) == 5:
            run["ports"][record[1]] = (int(record[2]), number(record[3], "latency"), number(record[4], "latency"))
        elif kind in ("run", "done"):
            pass
        else:
            raise SessionError(f"{level}.{mode}.{corner}: unparsed record {record}")
    if not run["clocks"]:
        raise SessionError(f"{level}.{mode}.{corner}: no clock reaches a register")
    if set(run["ports"]) != set(run["clocks"]):
        raise SessionError(f"{level}.{mode}.{corner}: port registers are missing for some clocks")
    return run


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tabulate utilization, insertion delay and port register skew.")
    parser.add_argument("directory")
    parser.add_argument("--runs", required=True, help="LEVEL.MODE.CORNER names of the sessions")
    parser.add_argument("--output", required=True)
    parser.add_argument("--def", dest="layouts", action="append", help="LEVEL=DEF, whose antenna diodes the netlist lacks")
    arguments = parser.parse_args()

    failures = []
    runs = {}
    try:
        antennas = antenna_cells(arguments.layouts)
    except SessionError as error:
        failures.append(str(error))
        antennas = {}
    for name in arguments.runs.split():
        level, mode, corner = name.split(".")
        try:
            runs[(level, mode, corner)] = load(arguments.directory, level, mode, corner, antennas)
        except SessionError as error:
            failures.append(str(error))

    # Utilization of each level, the same in every session
    area_rows = []
    areas = {}
    for (level, mode, corner), run in runs.items():
        if run["area"] is None:
            continue
        if level in areas and areas[level] != run["area"]:
            failures.append(f"{level}: the areas differ between sessions")
        areas[level] = run["area"]
    for level, (die, core, cells, macros, count) in areas.items():
        area_rows.append((level, f"{die / 1e6:.3f}", f"{core / 1e6:.3f}", f"{cells / 1e6:.3f}",
                          f"{macros / 1e6:.3f} ({count})", f"{100 * (cells + macros) / die:.1f}",
                          f"{100 * (cells + macros) / core:.1f}"))

    # Insertion delay and port register skew by clock
    # Modes with equal figures share a row.
    grouped = {}
    for (level, mode, corner), run in runs.items():
        for clock, (registers, low, mean, high) in run["clocks"].items():
            port = run["ports"][clock]
            if port:
                count, port_low, port_high = port
                port_text, skew_text = str(count), f"{port_high - port_low:.3f}"
            else:
                port_text, skew_text = "0", "-"
            figures = (registers, f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", port_text, skew_text)
            grouped.setdefault((level, corner, clock, figures), []).append(mode)
    clock_rows = [(level, ", ".join(modes), corner, clock) + figures
                  for (level, corner, clock, figures), modes in grouped.items()]

    text = []
    if area_rows:
        text.append(table(("level", "die mm2", "core mm2", "cells mm2", "macros mm2", "over die %", "over core %"),
                          area_rows))
    if clock_rows:
        text.append(table(("level", "mode", "corner", "clock", "registers", "latency min ns", "mean ns",
                           "max ns", "port registers", "port skew ns"), clock_rows))
    output = "\n\n".join(text) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(output)
    print(f"sta-layout: utilization, clock insertion delay and port register skew ({arguments.output})")
    print(output)

    for failure in failures:
        print(f"sta-layout: {failure}")
    if failures:
        print(f"sta-layout: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("sta-layout: PASS")


if __name__ == "__main__":
    main()
