#!/usr/bin/env python3
"""Worst slack through each used spare, over every session of eco_paths."""

import argparse
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--sessions", required=True, help="mode.corner names that must have run")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    worst = {}
    problems = []
    for session in arguments.sessions.split():
        log = os.path.join(arguments.folder, f"{session}.log")
        try:
            with open(f"{log}.rc") as handle:
                code = handle.read().strip()
        except OSError:
            problems.append(f"session {session} did not run")
            continue
        if code != "0":
            problems.append(f"session {session} ended with exit code {code}, log {log}")
            continue
        mode, corner = session.split(".")
        rows = 0
        with open(os.path.join(arguments.folder, f"{session}.txt")) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    problems.append(f"unparsed line of {session}: {line.strip()}")
                    continue
                pin, side, slack, endpoints, purpose = fields
                if side not in ("max", "min"):
                    problems.append(f"unparsed side of {session}: {line.strip()}")
                    continue
                rows += 1
                if slack == "none":
                    continue
                key = (pin, side, corner)
                value = float(slack)
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, mode, endpoints, purpose)
        if rows == 0:
            problems.append(f"session {session} timed no pin")

    # Table of the worst slack of each pin at each corner
    pins = sorted({key[0] for key in worst})
    with open(arguments.output, "w") as handle:
        handle.write("pin\tcorner\tsetup_ns\tsetup_mode\thold_ns\thold_mode\tpurpose\n")
        for pin in pins:
            for corner in ("slow", "fast"):
                setup = worst.get((pin, "max", corner))
                hold = worst.get((pin, "min", corner))
                purpose = (setup or hold or (0, "", "", ""))[3]
                handle.write(f"{pin}\t{corner}\t{setup[0] if setup else 'none'}\t{setup[1] if setup else ''}\t"
                             f"{hold[0] if hold else 'none'}\t{hold[1] if hold else ''}\t{purpose}\n")
    for side, label in (("max", "setup"), ("min", "hold")):
        for corner in ("slow", "fast"):
            found = [(value[0], key[0], value) for key, value in worst.items() if key[1] == side and key[2] == corner]
            if found:
                slack, pin, value = min(found)
                print(f"eco_paths: worst {label} at {corner}: {slack:+.4f} ns through {pin} in {value[1]}, {value[2]}")
                if slack < 0:
                    problems.append(f"{label} at {corner} misses by {-slack:.4f} ns through {pin}")
    if not worst:
        problems.append("no path through the used spares was timed")
    for problem in problems:
        print(f"eco_paths: {problem}")
    if problems:
        print(f"eco_paths: FAIL, {len(problems)} problems")
        return 1
    print(f"eco_paths: PASS, {len(pins)} pins of the used spares timed in every mode at both corners, table {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
