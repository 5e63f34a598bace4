#!/usr/bin/env python3
# Bad inputs of the power breakdown

import argparse
import json
import os
import shutil
import subprocess
import sys


def copy_run(run, folder, replaced):
    """Link a sign-off folder into a new one, with the files named in replaced written afresh."""
    # Only real folders hold replaced files, so that nothing is written through a link into the run
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    run = os.path.abspath(run)
    for part in sorted({os.path.dirname(path) for path in replaced} - {""}):
        os.makedirs(os.path.join(folder, part), exist_ok=True)
        for item in os.listdir(os.path.join(run, part)):
            if os.path.join(part, item) not in replaced:
                os.symlink(os.path.join(run, part, item), os.path.join(folder, part, item))
    for item in os.listdir(run):
        if not os.path.exists(os.path.join(folder, item)) and item not in replaced:
            os.symlink(os.path.join(run, item), os.path.join(folder, item))
    # A file replaced by None is left out
    for path, text in replaced.items():
        if text is not None:
            with open(os.path.join(folder, path), "w") as handle:
                handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Bad inputs of the power breakdown")
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", default="cta_meas")
    parser.add_argument("--out", default="build/power-bad")
    arguments = parser.parse_args()
    run = arguments.run

    with open(os.path.join(run, "power", "instances.tsv")) as handle:
        instances = handle.read()
    with open(os.path.join(run, "activity", "activity.tcl")) as handle:
        activity = handle.read()
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    lines = instances.splitlines(keepends=True)
    no_power = dict(report)
    no_power["checks"] = {name: check for name, check in report["checks"].items() if name != "power"}
    activity_lines = activity.splitlines(keepends=True)

    cases = {
        "instances cut inside a line": {"power/instances.tsv": instances[:5000000]},
        "instances cut at a line end": {"power/instances.tsv": "".join(lines[:len(lines) // 2])},
        "activity line not understood": {"activity/activity.tcl": "".join(
            activity_lines[:1000] + ["set ::so::activity(broken\n"] + activity_lines[1000:])},
        "activity without its annotation block": {"activity/activity.tcl": "".join(activity_lines[:-6])},
        "report without the power check": {"report.json": json.dumps(no_power)},
        "netlist missing": {"layout/final.v": None},
    }
    failures = 0
    for number, (name, replaced) in enumerate(cases.items()):
        folder = os.path.join(arguments.out, f"case{number}")
        copy_run(run, folder, replaced)
        print(f"bad input: {name}", flush=True)
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "breakdown.py"),
                                 "--level", arguments.level, "--run", folder,
                                 "--out", os.path.join(folder, "tables.rst")],
                                capture_output=True, text=True)
        verdict = [line for line in result.stderr.splitlines() if "FAIL" in line]
        if result.returncode != 0 and verdict:
            print(f"  refused as it must: {verdict[-1]}")
        else:
            print(f"  accepted (exit {result.returncode}), which is a fault of the breakdown")
            failures += 1
    if failures:
        print(f"bad inputs: FAIL, {failures} accepted")
        return 1
    print(f"bad inputs: PASS, all {len(cases)} refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
