"""Sort the failing setup endpoints of sta-endpoints into path classes.

Each session's file holds one line for each endpoint below the margin:
its name, slack, start point, both clocks and the cells on its worst path.
The classes follow the blocks of the design, and the first class whose
rule takes an endpoint wins. A file that is missing, a line that does not
parse, a session that did not end, or an endpoint that no class takes
fails the run.
"""
import argparse
import fnmatch
import sys

# Setup slack that the release asks at the slow corner
RELEASE_MARGIN = 0.10

# Class name and the rule that takes an endpoint, in order
# Each rule gets the session's level, the endpoint, the start point and the
# two clocks.
CLASSES = [
    ("west ports", lambda level, end, start, sclk, eclk:
        end.startswith("fe_") or start.startswith("fe_")),
    ("partition pins and the crossing", lambda level, end, start, sclk, eclk:
        sclk != eclk or (level == "cta_meas" and ("/" not in end or "/" not in start))
        or (level == "cta_top" and (end.startswith("u_meas/") or start.startswith("u_meas/")))),
    ("SRAM read registers", lambda level, end, start, sclk, eclk:
        fnmatch.fnmatch(start, "*u_sram/*_DOUT*") or fnmatch.fnmatch(start, "*u_macro/*_DOUT*")),
    ("SRAM address, enable and data with the MBIST muxes", lambda level, end, start, sclk, eclk:
        fnmatch.fnmatch(end, "*u_sram/*") or fnmatch.fnmatch(end, "*u_macro/*")),
    ("clock gate enables", lambda level, end, start, sclk, eclk:
        fnmatch.fnmatch(end, "*gate*/GATE") or fnmatch.fnmatch(end, "*_gate*")),
    ("lane multipliers", lambda level, end, start, sclk, eclk:
        fnmatch.fnmatch(end, "u_search.g_lane*.u_lane.product_*")),
    ("lane accumulators", lambda level, end, start, sclk, eclk:
        fnmatch.fnmatch(end, "u_search.g_lane*.u_lane.acc_*")),
    ("tracker multiplier and filter", lambda level, end, start, sclk, eclk:
        end.startswith("u_tracker.")),
    ("interpolator and peak select", lambda level, end, start, sclk, eclk:
        end.startswith("u_peak.")),
    ("other partition logic", lambda level, end, start, sclk, eclk: level == "cta_meas"),
    ("the top", lambda level, end, start, sclk, eclk: level == "cta_top"),
]


def fail(text):
    print(f"endpoint-classes: FAIL {text}")
    sys.exit(1)


def read_session(folder, session):
    level = session.split(".")[0]
    path = f"{folder}/{session}.txt"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    endpoints, count, done, margin = [], None, False, None
    for line in lines:
        words = line.split("\t")
        if words[0] == "run" and len(words) == 5:
            margin = float(words[4])
        elif words[0] == "clock" and len(words) == 3:
            pass
        elif words[0] == "endpoint" and len(words) == 7:
            endpoints.append((words[1], float(words[2]), words[3], words[4], words[5], int(words[6])))
        elif words[0] == "count" and len(words) == 2:
            count = int(words[1])
        elif words[0] == "done" and len(words) == 1:
            done = True
        else:
            fail(f"{path}: unparsed line {line!r}")
    if not done or count is None or margin is None:
        fail(f"{path}: the session did not end")
    if count != len(endpoints):
        fail(f"{path}: counts {count} endpoints and lists {len(endpoints)}")
    return level, margin, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    for session in args.sessions.split():
        level, margin, endpoints = read_session(args.folder, session)
        found = {}
        for end, slack, start, sclk, eclk, cells in endpoints:
            for name, rule in CLASSES:
                if rule(level, end, start, sclk, eclk):
                    found.setdefault(name, []).append((slack, end, start, cells))
                    break
            else:
                fail(f"{session}: no class takes {end}")
        for name, _ in CLASSES:
            if name == "other partition logic" and level != "cta_meas" or name == "the top" and level != "cta_top":
                continue
            items = sorted(found.get(name, []))
            if not items:
                rows.append((session, name, 0, 0, margin, None, "", "", 0))
                continue
            failing = sum(1 for item in items if item[0] < 0)
            close = sum(1 for item in items if item[0] < RELEASE_MARGIN)
            slack, end, start, cells = items[0]
            rows.append((session, name, failing, close, margin, slack, end, start, cells))
            print(f"endpoint-classes: {session}: {name}: {failing} failing, {close} under {RELEASE_MARGIN:+.2f} ns, "
                  f"worst {slack:+.3f} ns at {end} from {start} ({cells} cells)")
        if not endpoints:
            print(f"endpoint-classes: {session}: no endpoint below {margin:+.2f} ns")

    with open(args.output, "w") as handle:
        handle.write(".. Generated by scripts/sta/endpoint_classes.py from the sessions of make sta-endpoints.\n\n")
        header = ("session", "class", "failing", f"under {RELEASE_MARGIN:+.2f}", "worst ns", "worst endpoint")
        table = [header]
        for session, name, failing, close, margin, slack, end, start, cells in rows:
            worst = f"{slack:+.3f}" if slack is not None else f"> {margin:+.2f}"
            table.append((session, name, str(failing), str(close), worst, end or "none"))
        widths = [max(len(row[i]) for row in table) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        handle.write(rule + "\n")
        handle.write("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in table[1:]:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
    print(f"endpoint-classes: PASS, {len(rows)} class rows in {args.output}")


if __name__ == "__main__":
    main()
