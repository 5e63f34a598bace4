#!/usr/bin/env python3
"""Testbench run on a copy of the RTL with a planted fault."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CAUGHT = 0
MISSED = 1
NOT_RUN = 2
REQUIRED = {"fault", "test", "period_ns", "edits", "expect"}


def stop(message):
    print(f"bench-bad: could not run: {message}")
    sys.exit(NOT_RUN)


def simulator_command(root):
    # Take the command from the tools' make include, so that no tool is named here
    probe = "print-sim-bench-cmd:\n\t@echo $(SIM_BENCH_CMD)\n"
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "print-sim-bench-cmd"],
                            input=probe, text=True, capture_output=True, cwd=root)
    if result.returncode != 0 or not result.stdout.strip():
        stop(f"no simulator command from tools/tools.mk: {result.stderr.strip()}")
    return result.stdout.strip()


def load_case(path):
    try:
        case = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        stop(f"case {path}: {error}")
    missing = REQUIRED - case.keys()
    if missing:
        stop(f"case {path} lacks {', '.join(sorted(missing))}")
    unknown = case.keys() - REQUIRED - {"plusargs"}
    if unknown:
        stop(f"case {path} has unknown fields {', '.join(sorted(unknown))}")
    if not case["edits"] or not case["expect"]:
        stop(f"case {path} needs at least one edit and one expected line")
    return case


def copy_sources(root, case, source_dir):
    design = json.loads((root / "design.json").read_text())
    files = list(design["files"])
    edited = {}
    for edit in case["edits"]:
        name = edit.get("file")
        if name not in files:
            stop(f"edit of {name}, which is not an RTL file of design.json")
        text = edited.get(name, (root / name).read_text())
        count = text.count(edit["old"])
        if count != 1:
            stop(f"the text to replace occurs {count} times in {name}, expected once: {edit['old']!r}")
        edited[name] = text.replace(edit["old"], edit["new"])
    copies = []
    for name in files:
        target = source_dir / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if name in edited:
            target.write_text(edited[name])
        else:
            shutil.copyfile(root / name, target)
        copies.append(str(target))
    for name in edited:
        print(f"bench-bad: {name} edited in the copy")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", help="simulator command, by default SIM_BENCH_CMD of tools/tools.mk")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    case = load_case(args.case)
    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    source_dir = out / "rtl_copy"
    source_dir.mkdir(parents=True)
    print(f"bench-bad: {Path(args.case).stem}: {case['fault']}")

    # Run the testbench on the copy
    copies = copy_sources(root, case, source_dir)
    command = shlex.split(args.sim or simulator_command(root))
    command += ["--seed", "1", "-f", "tb/kit.f", *copies, "-f", "tb/cta_tb.f", "--top", "cta_tb",
                f"+test={case['test']}", f"+period_ns={case['period_ns']}", *shlex.split(case.get("plusargs", ""))]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    log_path = out / "run.log"
    try:
        with log_path.open("w") as log:
            subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"the run took more than {args.timeout} s")
    lines = log_path.read_text(errors="replace").splitlines()

    # Judge the end of the run and its failures
    ends = [line for line in lines if re.match(r"^BENCH (PASS|FAIL: \d+ failed checks in test )", line)]
    if not ends:
        stop(f"the run has no BENCH PASS or BENCH FAIL line, see {log_path}")
    failures = [line for line in lines if "BENCH FAIL " in line]
    if ends[-1] == "BENCH PASS":
        print(f"bench-bad: the run passed on the bad input, see {log_path}")
        return MISSED
    missing = [pattern for pattern in case["expect"] if not any(re.search(pattern, line) for line in failures)]
    for line in failures[:10]:
        print(f"bench-bad: the bad input gave: {line}")
    if missing:
        for pattern in missing:
            print(f"bench-bad: no failure matches {pattern!r}")
        return MISSED
    print(f"bench-bad: {ends[-1]}, with every expected failure")
    return CAUGHT


if __name__ == "__main__":
    sys.exit(main())
