#!/usr/bin/env python3
"""GNSS pulse capture table generator"""

import argparse
import sys
from pathlib import Path
from typing import Dict, List, NamedTuple, Sequence, Tuple

import cta_model as cta

TABLE_PATH = Path(__file__).resolve().parent.parent / "tb" / "cta_tb_pps_table.svh"

# Stimulus window in drive cycles around the reference strobe
SETTLE = 40
AFTER = 40
TRANSITIONS = 6

RISING = 0
FALLING = 1

# Edges after c1 at which the synchronizer's first stage can take a written setting: at c1,
# at c1 + 1 when it misses c1, and at c1 + 2 when the path from the register also takes
# longer than the time from the hclk edge to c1
HYPOTHESES = (0, 1, 2)

# Pattern kinds
LATENCY = 0
HOLD_OFF = 1
FOLLOW = 2


class Pattern(NamedTuple):
    kind: int
    setting: int
    spacing: int
    phase: int
    start: int
    transitions: Tuple[int, ...]


def drive_inputs(first: int, last: int, strobes: Sequence[int], pulse: Dict[int, int], start: int,
                 setting: Dict[int, int], setting_start: int, reset: Sequence[int] = ()) -> List[cta.TimeInputs]:
    """Return the inputs of the edges after drive cycles first to last.

    A value driven in cycle c is sampled at edge c + 1, so the time base's step for edge
    c + 1 takes the drive of cycle c. setting gives the value that the synchronizer's first
    stage samples from an edge on, and reset the edges at which the internal reset is active.
    """
    inputs = []
    level = start
    value = setting_start
    for cycle in range(first, last + 1):
        level = pulse.get(cycle, level)
        value = setting.get(cycle + 1, value)
        inputs.append(cta.TimeInputs(int(cycle in strobes), level, value, (cycle + 1) in reset))
    return inputs


def pattern_captures(pattern: Pattern, transitions: Sequence[int]) -> List[cta.Capture]:
    """Run a pattern with the reference strobe in drive cycle 0 and return the captures after it."""
    pulse = {}
    level = pattern.start
    for offset in transitions:
        level = 1 - level
        pulse[pattern.phase + offset] = level
    time_base = cta.TimeBase(edge=-SETTLE + 1)
    inputs = drive_inputs(-SETTLE, AFTER, strobe_cycles(pattern.spacing), pulse, pattern.start, {}, pattern.setting)
    return [capture for capture in time_base.run(inputs) if capture.edge > 0]


def strobe_cycles(spacing: int) -> List[int]:
    """Strobes every spacing cycles, one of them in drive cycle 0."""
    return list(range(-(SETTLE // spacing) * spacing, AFTER + 1, spacing))


def pattern_row(pattern: Pattern) -> List[int]:
    found = pattern_captures(pattern, pattern.transitions)
    strobes_before = len([cycle for cycle in strobe_cycles(pattern.spacing) if cycle < 0])
    if found:
        last = found[-1]
        expected = [len(found), last.sample_time - strobes_before, last.cycles, last.edge]
    else:
        expected = [0, 0, 0, -1]

    # A check of the last capture sees a hold-off fault only when each active edge alone gives other values
    if pattern.kind == HOLD_OFF:
        alone = []
        level = pattern.start
        for index in range(len(pattern.transitions)):
            level = 1 - level
            if level != pattern.setting:
                single = pattern_captures(pattern, pattern.transitions[index:index + 2])
                alone.append((single[0].sample_time, single[0].cycles))
        if len(set(alone)) != len(alone):
            raise SystemExit(f"gen_pps_table: hold-off pattern {pattern} has active edges with equal captures")

    padded = list(pattern.transitions) + [-1] * (TRANSITIONS - len(pattern.transitions))
    return [pattern.kind, pattern.setting, pattern.spacing, pattern.phase, pattern.start] + padded + expected


def patterns() -> List[Pattern]:
    rows = []

    # One active edge at every phase of three strobe spacings
    for setting in (RISING, FALLING):
        for spacing in (4, 5, 12):
            for phase in range(1, spacing + 2):
                rows.append(Pattern(LATENCY, setting, spacing, phase, setting, (0, 3)))

    # A second active edge 3 to 6 cycles after the first, and an ignored edge between two taken ones
    for setting in (RISING, FALLING):
        for distance in (3, 4, 5, 6):
            rows.append(Pattern(HOLD_OFF, setting, 4, 1, setting, (0, 2, distance, distance + 2)))
        rows.append(Pattern(HOLD_OFF, setting, 4, 1, setting, (0, 2, 3, 5, 6, 8)))

    # Edges after a reset
    rows.append(Pattern(FOLLOW, RISING, 4, 2, 1, (0,)))
    rows.append(Pattern(FOLLOW, RISING, 4, 2, 0, (0, 3)))
    rows.append(Pattern(FOLLOW, FALLING, 4, 2, 0, (0,)))
    rows.append(Pattern(FOLLOW, FALLING, 4, 2, 1, (0, 3)))
    rows.append(Pattern(FOLLOW, FALLING, 4, 2, 0, (0, 3)))
    return rows


def change_rows() -> List[List[int]]:
    """Pulse edges around a change of setting, first sampled at e0 = c1 + delta.

    c1 is edge 0, and hypothesis h has the synchronizer's first stage take the new value at
    c1 + h. A row says whether the edge is captured, whether the synchronized level and the
    synchronized copy change at one edge, and the capture edge after e0.
    """
    rows = []
    for new_setting in (FALLING, RISING):
        for rises in (1, 0):
            for delta in range(-3, 4):
                for hypothesis in HYPOTHESES:
                    start = 1 - rises
                    time_base = cta.TimeBase(edge=-SETTLE + 1)
                    inputs = drive_inputs(-SETTLE, AFTER, (), {delta - 1: rises}, start,
                                          {hypothesis: new_setting}, 1 - new_setting)
                    found = []
                    together = False
                    for step in inputs:
                        edge = time_base.edge
                        level, setting = time_base.level, time_base.setting
                        capture = time_base.step(step)
                        if edge <= -10:
                            continue
                        if capture is not None:
                            found.append(capture)
                        if time_base.level != level and time_base.setting != setting:
                            together = True
                    edge = found[0].edge - delta if found else -1
                    rows.append([new_setting, rises, delta, hypothesis, len(found), int(together), edge])
    return rows


def between_rows() -> List[List[int]]:
    """A pulse that rises at e0 = c1 - 2 and falls distance cycles later, with the setting
    changed from old_setting at c1 + hypothesis: the captures and the last one's edge after
    the rise's e0.
    """
    rows = []
    for old_setting in (RISING, FALLING):
        for distance in range(3, 8):
            for hypothesis in HYPOTHESES:
                time_base = cta.TimeBase(edge=-SETTLE + 1)
                pulse = {-3: 1, -3 + distance: 0}
                inputs = drive_inputs(-SETTLE, AFTER, (), pulse, 0, {hypothesis: 1 - old_setting}, old_setting)
                found = [capture for capture in time_base.run(inputs) if capture.edge > -10]
                edge = found[-1].edge + 2 if found else -1
                rows.append([old_setting, distance, hypothesis, len(found), edge])
    return rows


def hold_rows() -> List[List[int]]:
    """Changes of setting at every edge of a window with the pulse held: the captures that they make."""
    rows = []
    for level in (0, 1):
        for old_setting in (RISING, FALLING):
            count = 0
            for change in range(-8, 9):
                time_base = cta.TimeBase(edge=-SETTLE + 1)
                inputs = drive_inputs(-SETTLE, AFTER, range(-SETTLE, AFTER, 4), {}, level,
                                      {change: 1 - old_setting}, old_setting)
                count += len([capture for capture in time_base.run(inputs) if capture.edge > -10])
            rows.append([level, old_setting, count])
    return rows


def release_rows() -> List[List[int]]:
    """The pulse held across a core reset, with no strobe: capture after the internal release."""
    rows = []
    for setting in (RISING, FALLING):
        for level in (0, 1):
            time_base = cta.TimeBase(edge=-SETTLE + 1)
            inputs = drive_inputs(-SETTLE, AFTER, (), {}, level, {}, setting, reset=range(-16, 0))
            found = [capture for capture in time_base.run(inputs) if capture.edge >= 0]
            if found:
                rows.append([setting, level, len(found), found[0].edge, found[0].sample_time])
            else:
                rows.append([setting, level, 0, -1, 0])
    return rows


def table(name: str, rows: List[List[int]]) -> List[str]:
    width = len(rows[0])
    lines = [f"    localparam int {name.upper()}_ROWS = {len(rows)};",
             f"    int {name} [{name.upper()}_ROWS][{width}] = '{{"]
    for index, row in enumerate(rows):
        cells = ", ".join(str(value) for value in row)
        lines.append(f"      '{{{cells}}}" + ("," if index < len(rows) - 1 else ""))
    lines.append("    };")
    return lines


def render() -> str:
    lines = ["// Generated by model/gen_pps_table.py from the reference model; do not edit", ""]

    lines.append("    // Pulse patterns: kind (0 latency, 1 hold-off, 2 after a reset), setting, spacing, phase,")
    lines.append("    // start level, six transition cycles after the phase (-1 unused), captures, S less the")
    lines.append("    // reference strobe's sample time, k, and the last capture's edge after the reference strobe")
    lines.extend(table("pps_pattern", [pattern_row(pattern) for pattern in patterns()]))
    lines.append("")

    lines.append("    // Pulse edge first sampled at c1 + delta around a change of setting: new setting,")
    lines.append("    // pulse rises, delta, hypothesis (first stage takes the value at c1 + hypothesis),")
    lines.append("    // captures, level and setting change together, capture edge after e0")
    lines.extend(table("pps_change", change_rows()))
    lines.append("")

    lines.append("    // Pulse rising at e0 = c1 - 2 and falling distance cycles later around a change of setting:")
    lines.append("    // old setting, distance, hypothesis, captures, last capture's edge after e0")
    lines.extend(table("pps_between", between_rows()))
    lines.append("")

    lines.append("    // Setting changed with the pulse held: level, old setting, captures")
    lines.extend(table("pps_hold", hold_rows()))
    lines.append("")

    lines.append("    // Pulse held across a core reset: setting, level, captures, edge of the capture after")
    lines.append("    // the internal release, S")
    lines.extend(table("pps_release", release_rows()))
    return "\n".join(lines) + "\n"


def main() -> int:
    parser = argparse.ArgumentParser(description="Write the testbench's table of GNSS pulse captures.")
    parser.add_argument("--check", action="store_true", help="compare the table with the generator's output")
    parser.add_argument("--table", type=Path, default=TABLE_PATH, help="table to write or to check")
    arguments = parser.parse_args()

    text = render()
    if not arguments.check:
        arguments.table.write_text(text)
        print(f"gen_pps_table: wrote {arguments.table}")
        return 0

    if not arguments.table.is_file():
        print(f"check: {arguments.table} is missing")
        return 1
    if arguments.table.read_text() != text:
        print(f"check: FAIL, {arguments.table} differs from the generator")
        return 1
    print(f"check: PASS, {arguments.table} matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
