#!/usr/bin/env python3
"""Outline check: the block's starting utilization and the top's aspect."""

import argparse
import re
import sys


def fail(message):
    print(f"outline-check: FAIL {message}")
    return 1


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """Die box, row box and components (name, master) of a DEF, in microns."""
    units = None
    die = None
    rows = []
    components = []
    with open(path) as text:
        content = text.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    if match and units:
        die = [float(value) / units for value in match.groups()]
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((float(x) / units, float(y) / units,
                     (float(x) + int(count_x) * float(step_x)) / units, float(y) / units))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", content, re.M | re.S)
    if section:
        components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
        if len(components) != int(section.group(1)):
            raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    if units is None or die is None or not rows or section is None:
        raise ValueError(f"{path}: units, die area, rows or components missing")
    return die, rows, components


def is_spare(name):
    return name.startswith("spare_c")


# Spares come after global placement, so they are left out here and taken
# from the placed layouts.
def start_area(components, sizes, skip):
    cells = 0.0
    macros = 0.0
    for name, master in components:
        if master in skip or is_spare(name):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("sg13g2_"):
            if not re.match(r"sg13g2_(fill|decap|tap)", master):
                cells += width * height
        else:
            macros += width * height
    return cells, macros


def spare_area(components, sizes):
    area = 0.0
    count = 0
    for name, master in components:
        if not is_spare(name):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
        count += 1
    return area, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-def", required=True, help="the partition's floorplan DEF")
    parser.add_argument("--top-def", required=True, help="the top's floorplan DEF")
    parser.add_argument("--partition-placed-def", help="the partition's placed DEF, for its spare cells")
    parser.add_argument("--top-placed-def", help="the top's placed DEF, for its spare cells")
    parser.add_argument("--partition", default="cta_meas")
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.5)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--aspect-tolerance", type=float, default=0.03)
    args = parser.parse_args()
    if (args.partition_placed_def is None) != (args.top_placed_def is None):
        parser.error("give the placed DEFs of both levels or of neither")

    try:
        sizes = read_sizes(args.lef)
        _, _, partition_components = read_def(args.partition_def)
        die, rows, top_components = read_def(args.top_def)
        partition_cells, partition_macros = start_area(partition_components, sizes, set())
        top_cells, top_macros = start_area(top_components, sizes, {args.partition})
        partition_spares, partition_spare_count = 0.0, 0
        top_spares, top_spare_count = 0.0, 0
        if args.partition_placed_def:
            partition_spares, partition_spare_count = spare_area(read_def(args.partition_placed_def)[2], sizes)
            top_spares, top_spare_count = spare_area(read_def(args.top_placed_def)[2], sizes)
    except (OSError, ValueError) as error:
        return fail(str(error))
    if args.partition not in (master for _, master in top_components):
        return fail(f"the top holds no instance of {args.partition}")

    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    filled = partition_cells + partition_macros + top_cells + top_macros + partition_spares + top_spares
    utilization = 100.0 * filled / core_area
    aspect = die_width / die_height

    print(f"outline-check: partition cells {partition_cells / 1e6:.3f} mm2, SRAMs {partition_macros / 1e6:.3f} mm2")
    print(f"outline-check: top cells {top_cells / 1e6:.3f} mm2, SRAMs {top_macros / 1e6:.3f} mm2")
    print(f"outline-check: top die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height / 1e6:.3f} mm2, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if args.partition_placed_def:
        print(f"outline-check: spares {partition_spares / 1e6:.4f} mm2 in {partition_spare_count} partition cells, "
              f"{top_spares / 1e6:.4f} mm2 in {top_spare_count} top cells, "
              f"{100.0 * (partition_spares + top_spares) / core_area:.2f}% of the core")
    else:
        print("outline-check: spares not counted, as no placed DEFs were given")

    failures = 0
    low = args.utilization - args.utilization_tolerance
    high = args.utilization + args.utilization_tolerance
    if low <= utilization <= high:
        print(f"outline-check: ok   starting utilization {utilization:.1f}% within {low:.1f} to {high:.1f}%")
    else:
        failures += fail(f"starting utilization {utilization:.1f}% outside {low:.1f} to {high:.1f}%")
    low = args.aspect * (1 - args.aspect_tolerance)
    high = args.aspect * (1 + args.aspect_tolerance)
    if low <= aspect <= high:
        print(f"outline-check: ok   aspect {aspect:.3f} within {low:.3f} to {high:.3f}")
    else:
        failures += fail(f"aspect {aspect:.3f} outside {low:.3f} to {high:.3f}")
    print("outline-check: PASS" if failures == 0 else "outline-check: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
