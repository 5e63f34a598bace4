#!/usr/bin/env python3
"""Testbench runs of design.json on the RTL at several clk_core periods."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def simulator_command():
    # Take the command from the tools' make include, so that no tool is named here
    probe = "print-sim-bench-cmd:\n\t@echo $(SIM_BENCH_CMD)\n"
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "print-sim-bench-cmd"],
                            input=probe, text=True, capture_output=True, cwd=ROOT)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"bench-periods: no simulator command from tools/tools.mk: {result.stderr.strip()}")
    return shlex.split(result.stdout.strip())


def bench_runs(tests):
    design = json.loads((ROOT / "design.json").read_text())
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = [word for word in shlex.split(entry) if not word.startswith("+period_ns=")]
        name = words[0].removeprefix("+test=")
        if not tests or name in tests:
            runs.append((name, words))
    unknown = set(tests) - {name for name, _ in runs}
    if unknown:
        sys.exit(f"bench-periods: no bench run named {', '.join(sorted(unknown))} in design.json")
    return design["files"], runs


def run_one(command, log_path, timeout):
    try:
        with log_path.open("w") as log:
            subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"no end within {timeout} s"
    ends = [line for line in log_path.read_text(errors="replace").splitlines()
            if re.match(r"^BENCH (PASS$|FAIL: \d+ failed checks in test )", line)]
    return ends[-1] if ends else "no BENCH PASS or BENCH FAIL line"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--tests", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    files, runs = bench_runs(args.tests)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    simulator = simulator_command()

    # Start every run and period, one thread each
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for period in args.periods:
            for name, words in runs:
                command = [*simulator, "--seed", "1", "-f", "tb/kit.f", *files, "-f", "tb/cta_tb.f", "--top", "cta_tb",
                           *words, f"+period_ns={period}"]
                log_path = out / f"{name}-{period}.log"
                jobs[(name, period)] = pool.submit(run_one, command, log_path, args.timeout)

    # Report each run and the total
    failed = 0
    lines = []
    for (name, period), job in jobs.items():
        result = job.result()
        failed += result != "BENCH PASS"
        lines.append(f"{name:14} {period:>5} ns  {result}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"bench-periods: FAIL, {failed} of {len(jobs)} runs did not pass")
        return 1
    print(f"bench-periods: PASS, all {len(jobs)} runs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
