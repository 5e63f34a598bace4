"""Write the 125 MHz grade's copies of a level's design description and configuration.

The design copy keeps every key but the clk_core clock's period and target
and the testbench runs' +period_ns plusarg, which it sets to the given
period. The configuration copy is the level's sign-off configuration with
its design line pointing at the design copy, under a name of its own, so
that the rows of tb/pending that name the level do not apply to it. A
description without one clk_core clock, a run without one +period_ns or a
configuration without one design line stops the script.
"""
import argparse
import json
import re
import sys


def fail(text):
    sys.exit(f"grade-design: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--design-copy", required=True)
    parser.add_argument("--config-copy", required=True)
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()

    # Design description at the grade's period
    design = json.load(open(args.design))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        fail(f"{args.design} has {len(clocks)} clk_core clocks")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    runs = []
    for run in design["bench"]["plusargs"]:
        changed, count = re.subn(r"\+period_ns=[0-9.]+", f"+period_ns={args.period:g}", run)
        if count != 1:
            fail(f"the run '{run}' of {args.design} has {count} +period_ns plusargs")
        runs.append(changed)
    design["bench"]["plusargs"] = runs
    with open(args.design_copy, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # Configuration that reads it
    text = open(args.config).read()
    text, count = re.subn(r'(?m)^design = "[^"]*"$', f'design = "{args.design_copy}"', text)
    if count != 1:
        fail(f"{args.config} has {count} design lines")
    with open(args.config_copy, "w") as handle:
        handle.write(f"# Written by scripts/grade_design.py from {args.config}, at clk_core {args.period:g} ns\n")
        handle.write(text)
    print(f"grade-design: {args.config_copy} and {args.design_copy} at clk_core {args.period:g} ns, {len(runs)} runs")


if __name__ == "__main__":
    main()
