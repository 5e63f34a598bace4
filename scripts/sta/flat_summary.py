#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import re
import sys

from results import SessionError, antenna_cells, number, read_session

VIEWS = ("flat", "views")
PARTITION = "u_meas"


def load(directory, mode, corner, view, antennas):
    records, diodes = read_session(directory, f"{mode}.{corner}.{view}", "flat", antennas)
    run = {"slack": {}, "unconstrained": None, "pins": {}, "diodes": diodes, "unconstrained_pins": [], "failing": [],
           "paths": {}, "references": {}}
    for record in records:
        kind = record[0]
        if kind == "slack" and len(record) == 6:
            run["slack"][record[1]] = {
                "worst": number(record[2], "worst slack"),
                "total": number(record[3], "total negative slack"),
                "failing": int(record[4]),
                "timed": int(record[5]),
            }
        elif kind == "failing" and len(record) == 4:
            run["failing"].append((record[1], number(record[3], "slack"), record[2]))
        elif kind == "unconstrained" and len(record) == 3:
            run["unconstrained"] = int(record[1])
            run["stopped"] = int(record[2])
        elif kind == "unconstrained_pin" and len(record) == 2:
            run["unconstrained_pins"].append(record[1])
        elif kind == "pin" and len(record) == 6:
            run["pins"][(record[1], record[2])] = (number(record[3], "pin slack"), record[4], record[5])
        elif kind == "pin" and len(record) == 4 and record[3] == "none":
            run["pins"][(record[1], record[2])] = None
        elif kind == "path" and len(record) == 6:
            run["paths"].setdefault((record[1], record[2]), []).append(
                (number(record[3], "path slack"), record[4], record[5]))
        elif kind == "reference" and len(record) == 3:
            run["references"][record[1]] = record[2]
        elif kind in ("run", "clock", "done"):
            pass
        else:
            raise SessionError(f"{mode}.{corner}.{view}: unparsed record {record}")
    if set(run["slack"]) != {"max", "min"} or run["unconstrained"] is None:
        raise SessionError(f"{mode}.{corner}.{view}: slack or unconstrained records are missing")
    return run


def same_paths(flat, views, side):
    """Pairs of flat and views slack for each path that the views time through a pin, by pin group"""
    groups = {}
    for (pin, path_side), paths in views["paths"].items():
        if path_side != side:
            continue
        flat_paths = flat["paths"].get((pin, side), [])
        group = re.sub(r"\[\d+\]", "[*]", pin)
        for slack, start, end in paths:
            if end == f"{PARTITION}/{pin}":
                direction = "in"
                found = [item for item in flat_paths if item[1] == start]
            else:
                direction = "out"
                found = [item for item in flat_paths if item[2] == end]
            if found:
                flat_slack, flat_start, flat_end = min(found)
                groups.setdefault((direction, group), []).append((flat_slack, slack, flat_start, flat_end))
            else:
                groups.setdefault((direction, group), []).append((None, slack, start, end))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Summarize the flat timing runs.")
    parser.add_argument("directory")
    parser.add_argument("--modes", default="func_on func_off shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--def", dest="layouts", action="append", help="LEVEL=DEF, whose antenna diodes the netlist lacks")
    arguments = parser.parse_args()

    failures = []
    runs = {}
    try:
        antennas = antenna_cells(arguments.layouts)
    except SessionError as error:
        failures.append(str(error))
        antennas = {}
    for corner in arguments.corners.split():
        for mode in arguments.modes.split():
            for view in VIEWS:
                try:
                    runs[(mode, corner, view)] = load(arguments.directory, mode, corner, view, antennas)
                except SessionError as error:
                    failures.append(str(error))

    # Slack by mode and corner
    print(f"sta-flat: timing of cta_top with cta_meas linked in (flat) and as its views, from {arguments.directory}")
    print(f"{'mode':9} {'corner':6} {'view':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} "
          f"{'endpoints':>9} {'unconstr.':>9} {'stopped':>7}")
    for (mode, corner, view), run in runs.items():
        setup, hold = run["slack"]["max"], run["slack"]["min"]
        print(f"{mode:9} {corner:6} {view:6} {setup['worst']:10.3f} {setup['total']:10.3f} {hold['worst']:9.3f} "
              f"{hold['total']:9.3f} {setup['timed']:9d} {run['unconstrained']:9d} {run['stopped']:7d}")
        if view != "flat":
            continue
        for side, label in (("max", "setup"), ("min", "hold")):
            if run["slack"][side]["worst"] < 0:
                worst = [f"{endpoint} ({slack:.3f})" for failing_side, slack, endpoint in run["failing"]
                         if failing_side == side]
                failures.append(f"{mode} {corner}: {label} slack {run['slack'][side]['worst']:.3f} ns "
                                f"on {run['slack'][side]['failing']} endpoints: {', '.join(worst)}")
        if run["unconstrained"]:
            failures.append(f"{mode} {corner}: {run['unconstrained']} unconstrained endpoints, first "
                            f"{run['unconstrained_pins'][0]}")
    if any(run["stopped"] for run in runs.values()):
        print("sta-flat: note: 'stopped' counts endpoints of registers whose clock the mode's case analysis "
              "holds constant, or fed only by such registers, which are not counted as unconstrained")
    diodes = max((run["diodes"] for run in runs.values()), default=0)
    if diodes:
        print(f"sta-flat: note: the netlists leave out {diodes} antenna diodes that the SPEF files name, "
              "so their pin capacitance (about 1 fF each) is not counted")

    # Worst paths through the partition's pins, and the views against them
    for corner in arguments.corners.split():
        for mode in arguments.modes.split():
            flat, views = runs.get((mode, corner, "flat")), runs.get((mode, corner, "views"))
            if not flat or not views:
                continue
            for side, label in (("max", "setup"), ("min", "hold")):
                crossing = sorted(
                    (value[0], pin, value[1], value[2])
                    for (pin, pin_side), value in flat["pins"].items() if pin_side == side and value)
                if not crossing:
                    print(f"sta-flat: {mode} {corner} {label}: no path crosses the partition's pins")
                    continue
                compared = []
                for slack, pin, _, _ in crossing:
                    view_value = views["pins"].get((pin, side))
                    if view_value:
                        compared.append((view_value[0] - slack, pin, slack, view_value[0]))
                print(f"sta-flat: {mode} {corner} {label}: worst paths through the partition's pins "
                      f"({len(crossing)} pins timed flat, {len(compared)} also by the views)")
                for slack, pin, start, end in crossing[:arguments.paths]:
                    view_value = views["pins"].get((pin, side))
                    view_text = f"{view_value[0]:7.3f}" if view_value else "   none"
                    print(f"  {slack:7.3f} flat {view_text} views  {pin}: {start} -> {end}")
                if compared:
                    optimistic = max(compared)
                    pessimistic = min(compared)
                    mean = sum(item[0] for item in compared) / len(compared)
                    print(f"  views minus flat: mean {mean:+.3f} ns, most optimistic {optimistic[0]:+.3f} ns at "
                          f"{optimistic[1]}, most pessimistic {pessimistic[0]:+.3f} ns at {pessimistic[1]}")

    # The same paths flat and by the views
    for corner in arguments.corners.split():
        for mode in arguments.modes.split():
            flat, views = runs.get((mode, corner, "flat")), runs.get((mode, corner, "views"))
            if not flat or not views:
                continue
            if flat["references"] != views["references"]:
                failures.append(f"{mode} {corner}: the flat run's port delay references {flat['references']} "
                                f"differ from the views run's {views['references']}")
            for clock, pin in sorted(views["references"].items()):
                print(f"sta-flat: {mode} {corner}: port delays on {clock} count from {pin}")
            for side, label in (("max", "setup"), ("min", "hold")):
                groups = same_paths(flat, views, side)
                if not groups:
                    continue
                print(f"sta-flat: {mode} {corner} {label}: the views' paths beside the flat paths with the same start "
                      f"(into the partition) or end (out of it), by pin group")
                for (direction, group), pairs in sorted(groups.items()):
                    matched = [pair for pair in pairs if pair[0] is not None]
                    if not matched:
                        print(f"  {direction:3} {group:16} {len(pairs):4} paths by the views, none flat")
                        continue
                    worst = min(matched)
                    differences = [pair[1] - pair[0] for pair in matched]
                    print(f"  {direction:3} {group:16} {len(matched):4}/{len(pairs):<4} worst flat {worst[0]:7.3f} "
                          f"views {worst[1]:7.3f}, views minus flat {min(differences):+.3f} to {max(differences):+.3f} ns"
                          f"  {worst[2]} -> {worst[3]}")

    for failure in failures:
        print(f"sta-flat: {failure}")
    if failures:
        print(f"sta-flat: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("sta-flat: PASS")


if __name__ == "__main__":
    main()
