#!/usr/bin/env python3
# Read-back of the package: abstract pins and port slacks against the layout

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from compare_ports import TableError, read_ports  # noqa: E402
from layout import LayoutError, read_def, supply_shapes  # noqa: E402
from package import lef_blocks  # noqa: E402

GROUPS = (
    ("west, samples", lambda port: port.startswith("fe_")),
    ("south, AHB", lambda port: port.startswith("h") or port in ("irq", "pwr_req")),
    ("TAP", lambda port: port in ("tms", "tdi", "tdo")),
    ("scan", lambda port: port.startswith("scan_")),
    ("asynchronous", lambda port: port in ("gnss_pps", "pwr_ack", "core_rst_n", "trst_n")),
)


def say(text):
    print(f"readback: {text}", flush=True)


# Every pin of the abstract has the layout's shapes, a supply pin every
# TopMetal1 shape of its net
def compare_pins(lef_path, def_path):
    with open(lef_path) as handle:
        abstract = lef_blocks(handle.read())
    layout = read_def(def_path)
    problems = []
    for name, pin in layout["pins"].items():
        if name not in abstract:
            problems.append(f"{name} is not in the abstract")
            continue
        drawn = {(shape[0], *(round(value, 3) for value in shape[1:])) for shape in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            drawn |= set(supply_shapes(layout, name))
        listed = {(layer, *(round(value, 3) for value in box)) for layer, boxes in abstract[name][1].items() for box in boxes}
        if drawn != listed:
            problems.append(f"{name} has {len(listed)} shapes in the abstract and {len(drawn)} in the layout, "
                            f"{len(drawn ^ listed)} differ")
    extra = set(abstract) - set(layout["pins"])
    problems.extend(f"{name} is in the abstract only" for name in sorted(extra))
    return len(layout["pins"]), problems


def worst(table, select, index):
    values = [entry[index] for port, entry in table.items() if select(port) and entry[index] is not None]
    return min(values) if values else None


def text(value):
    return "untimed" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="summarize the read-back of the hand-off package")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="NAME=FOLDER holding ports.CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--against", required=True, help="view that the others are compared with")
    parser.add_argument("--output", required=True)
    parser.add_argument("--note", type=float, default=0.020, help="difference in ns that is listed port by port")
    arguments = parser.parse_args()

    lines = []
    try:
        count, problems = compare_pins(arguments.lef, arguments.def_)
        for problem in problems:
            say(f"FAIL pin {problem}")
        if problems:
            return 1
        lines.append(f"abstract: all {count} pins have exactly the shapes of the layout's pins, "
                     f"the supply pins every TopMetal1 shape of their nets")

        views = dict(item.split("=", 1) for item in arguments.views)
        tables = {(view, corner): read_ports(os.path.join(folder, f"ports.{corner}.tsv"))
                  for view, folder in views.items() for corner in arguments.corners}
    except (LayoutError, TableError, OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    # Worst slack of each group, view and corner, setup and hold
    names = list(views)
    lines.append("")
    lines.append("worst port slack in ns, by group: " + ", ".join(names))
    for corner in arguments.corners:
        for side, index in (("setup", 1), ("hold", 2)):
            for group, select in GROUPS:
                row = [text(worst(tables[(view, corner)], select, index)) for view in names]
                lines.append(f"  {corner:16s} {side:5s} {group:14s} " + "  ".join(f"{value:>8s}" for value in row))

    # Ports whose slack differs from the reference view
    lines.append("")
    lines.append(f"ports that differ from {arguments.against} by more than {arguments.note * 1000:g} ps:")
    listed = 0
    largest = {}
    for view in names:
        if view == arguments.against:
            continue
        for corner in arguments.corners:
            reference, other = tables[(arguments.against, corner)], tables[(view, corner)]
            for port in sorted(reference):
                for side, index in (("setup", 1), ("hold", 2)):
                    a, b = reference[port][index], other.get(port, (None, None, None))[index]
                    if a is None and b is None:
                        continue
                    delta = None if a is None or b is None else b - a
                    if delta is not None:
                        key = (view, corner, side)
                        largest[key] = max(largest.get(key, 0.0), abs(delta))
                    if delta is None or abs(delta) > arguments.note:
                        lines.append(f"  {view:8s} {corner:16s} {side:5s} {port:14s} {text(a):>8s} {text(b):>8s}")
                        listed += 1
    if not listed:
        lines.append("  none")
    lines.append("")
    lines.append(f"largest difference from {arguments.against} in ns:")
    for (view, corner, side), value in sorted(largest.items()):
        lines.append(f"  {view:8s} {corner:16s} {side:5s} {value:.3f}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"readback: {line}")
    say(f"PASS read-back complete, summary in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
