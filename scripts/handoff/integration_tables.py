#!/usr/bin/env python3
# Integration tables from the final layout

import argparse
import collections
import json
import os
import re
import sys
import textwrap
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from layout import LayoutError, edge, read_def, supply_shapes  # noqa: E402
from package import check_run  # noqa: E402

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
EDGE_ORDER = ("west", "north", "east", "south")
SPARE_NAME = re.compile(r"spare_c(\d{3})_(\w+)")
SPARE_ROLES = ("nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "mux2", "aoi21", "oai21", "xor2",
               "buffer_1", "buffer_4", "flop", "tie_0", "tie_1", "tie_2", "tie_3")
SPARE_DOMAINS = {"cta_meas": "VDD_SW", "cta_top": "VDD_AON"}
SPARE_PIN = re.compile(r"\(\s*(spare_c\d{3}_\w+)\s+(\S+)\s*\)")


class TableError(Exception):
    pass


def say(text):
    print(f"integration: {text}", flush=True)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def section(name, lines):
    return [f".. {name}-start", ""] + lines + ["", f".. {name}-end", ""]


# Signal pins by edge, a bus in one row
def pin_rows(layout):
    groups = collections.OrderedDict()
    for name, pin in layout["pins"].items():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        if len(pin["shapes"]) != 1:
            raise TableError(f"pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        side = edge(layout["die"], shape)
        along = (shape[2] + shape[4]) / 2 if side in ("west", "east") else (shape[1] + shape[3]) / 2
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault((side, base, shape[0]), []).append((along, bit))
    rows = []
    for (side, base, layer), members in groups.items():
        bits = [bit for _, bit in members if bit is not None]
        label = f"{base}[{max(bits)}:{min(bits)}]" if bits and len(bits) > 1 else (f"{base}[{bits[0]}]" if bits else base)
        positions = [along for along, _ in members]
        place = f"{min(positions):.2f}" if len(positions) == 1 else f"{min(positions):.2f} to {max(positions):.2f}"
        rows.append((EDGE_ORDER.index(side), min(positions), side, label, layer, place, len(members)))
    rows.sort()
    return [row[2:] for row in rows]


# Cell sizes from LEF, in um
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise TableError(f"no cell sizes in {' '.join(paths)}")
    return sizes


# Output pins by cell, from LEF
def lef_outputs(paths):
    outputs = collections.defaultdict(set)
    macro = pin = None
    output_direction = re.compile(r"DIRECTION\s+OUTPUT\b")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and output_direction.match(line.strip()):
                    outputs[macro].add(pin)
    return outputs


# Net of every spare pin, from the DEF's NETS section
def spare_pins(path):
    pins = collections.defaultdict(list)
    net = None
    section = False
    with open(path) as handle:
        for line in handle:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return pins
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            if "spare_c" in line:
                for instance, pin in SPARE_PIN.findall(line.split(" + ")[0]):
                    pins[instance].append((pin, net))
    raise TableError(f"DEF {path} has no complete NETS section")


# Spares that a metal-only change wired into the design
# A spare is used when a pin of it is on a net other than its cluster's tie
# nets, and then its output must drive a net.
def used_spares(layout, pins, outputs):
    used = {}
    for name, connections in sorted(pins.items()):
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2).startswith("tie_"):
            continue
        tie = re.compile(rf"spare_c{match.group(1)}_low_\d+")
        if all(tie.fullmatch(net) for _, net in connections):
            continue
        if name not in layout["instances"]:
            raise TableError(f"spare {name} is on a net but not among the components")
        master = layout["instances"][name]["master"]
        driven = [net for pin, net in connections if pin in outputs.get(master, set())]
        if not driven:
            raise TableError(f"spare {name} has pins on design nets and no output on a net")
        used[name] = {"cluster": match.group(1), "role": match.group(2), "master": master, "drives": driven}
    return used


# Purpose of each used spare, from the change's list
def spare_purposes(path):
    purposes = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["spare", "cell"] or "purpose" not in header:
            raise TableError(f"{path} does not begin with the columns spare, cell and purpose")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not SPARE_NAME.fullmatch(fields[0]):
                raise TableError(f"{path}:{number}: unparsed line {line.strip()}")
            purposes[fields[0]] = (fields[1], fields[header.index("purpose")])
    return purposes


# Spare clusters of one level with the centre of each cluster's cells
def spare_clusters(layout, sizes, offset):
    clusters = collections.defaultdict(list)
    for name, instance in layout["instances"].items():
        match = SPARE_NAME.fullmatch(name)
        if match:
            clusters[match.group(1)].append((match.group(2), instance))
        elif name.startswith("spare_c"):
            raise TableError(f"spare {name} does not follow spare_cNNN_<role>")
    result = []
    for number in sorted(clusters):
        boxes = []
        for role, instance in clusters[number]:
            if instance["master"] not in sizes:
                raise TableError(f"no LEF size for {instance['master']}")
            width, height = sizes[instance["master"]]
            if instance["orientation"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = instance["at"]
            boxes.append((x, y, x + width, y + height))
        centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 + offset[0]
        centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 + offset[1]
        result.append((number, centre_x, centre_y, clusters[number]))
    return result


# Cells of a cluster by master, in the order of their roles
def cluster_cells(members):
    order = {role: index for index, role in enumerate(SPARE_ROLES)}
    counts = collections.OrderedDict()
    for role, instance in sorted(members, key=lambda member: (order.get(member[0], len(order)), member[0])):
        master = instance["master"].removeprefix("sg13g2_")
        counts[master] = counts.get(master, 0) + 1
    return ", ".join(master if count == 1 else f"{count} {master}" for master, count in counts.items())


def main():
    parser = argparse.ArgumentParser(description="write the integration tables that depend on the final layout")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--meas-def", required=True)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration with the chip taps")
    parser.add_argument("--run", required=True, help="the top's sign-off run, for the clock latencies and drops")
    parser.add_argument("--meas-run", required=True, help="the partition's sign-off run, for its drops")
    parser.add_argument("--chains", nargs="+", required=True, help="scan chain reports of both levels")
    parser.add_argument("--gds", required=True, help="the top's final GDS, for its TopMetal2 shapes")
    parser.add_argument("--lef", nargs="+", help="standard-cell LEF for the spare cells' sizes, by default the kit's")
    parser.add_argument("--spares-used", nargs="+", default=[], metavar="LEVEL=TSV",
                        help="purpose of each spare that a metal-only change used, as its change listed them")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the output differs from what would be written")
    arguments = parser.parse_args()

    try:
        if arguments.lef is None:
            if not os.environ.get("PDK_ROOT"):
                raise TableError("no standard-cell LEF: give --lef or set PDK_ROOT")
            arguments.lef = [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                                          "sg13g2_stdcell.lef")]
        sizes = lef_sizes(arguments.lef)
        purposes = {}
        for entry in arguments.spares_used:
            level, _, path = entry.partition("=")
            if level not in SPARE_DOMAINS or not path:
                raise TableError(f"--spares-used {entry} is not LEVEL=TSV with a level of {', '.join(SPARE_DOMAINS)}")
            purposes[level] = spare_purposes(path)
        top = read_def(arguments.top_def)
        meas = read_def(arguments.meas_def)
        if "u_meas" not in top["instances"]:
            raise TableError("the top's DEF places no u_meas")
        width, height = top["die"][2] - top["die"][0], top["die"][3] - top["die"][1]
        meas_width, meas_height = meas["die"][2] - meas["die"][0], meas["die"][3] - meas["die"][1]
        x0, y0 = top["instances"]["u_meas"]["at"]
        say(f"die {width:.2f} x {height:.2f} um, partition {meas_width:.2f} x {meas_height:.2f} um at {x0:.2f}, {y0:.2f}")
        lines = [f".. Generated by scripts/handoff/integration_tables.py from {arguments.top_def},",
                 f"   {arguments.meas_def}, {arguments.gds}, {arguments.config}, the scan chain reports,",
                 f"   the sign-off runs {arguments.meas_run} and {arguments.run} and the cell LEF.",
                 "   Do not edit: run make integration-tables after a new layout.", ""]
        if arguments.spares_used:
            lines[2] = lines[2].removesuffix(".") + ","
            lines.insert(3, f"   with the used spares' purposes from {', '.join(arguments.spares_used)}.")

        # Outline and channels
        rows = [("die", f"{width:.2f} x {height:.2f}", "0.00, 0.00"),
                ("partition u_meas", f"{meas_width:.2f} x {meas_height:.2f}", f"{x0:.2f}, {y0:.2f}"),
                ("west channel", f"{x0:.2f} wide", "0.00, 0.00"),
                ("east channel", f"{width - x0 - meas_width:.2f} wide", f"{x0 + meas_width:.2f}, {y0:.2f}"),
                ("north channel", f"{height - y0 - meas_height:.2f} high", f"0.00, {y0 + meas_height:.2f}"),
                ("always-on strip", f"{y0:.2f} high", "0.00, 0.00")]
        lines += section("outline", table(("area", "size (um)", "lower left (um)"), rows))

        # Signal pins by edge
        rows = pin_rows(top)
        say(f"{sum(row[4] for row in rows)} signal pins in {len(rows)} rows")
        lines += section("pins", table(("edge", "pins", "layer", "position (um)", "count"), rows))

        # Spare clusters of both levels, in the block's coordinates
        if top["instances"]["u_meas"]["orientation"] != "N":
            raise TableError(f"u_meas is placed {top['instances']['u_meas']['orientation']}, not R0")
        summary = []
        rows = []
        roles = set()
        used_rows = []
        outputs = lef_outputs(arguments.lef)
        for level, layout, path, offset in (("cta_meas", meas, arguments.meas_def, (x0, y0)),
                                            ("cta_top", top, arguments.top_def, (0.0, 0.0))):
            clusters = spare_clusters(layout, sizes, offset)
            if not clusters:
                raise TableError(f"the final layout of {level} has no spare cells")
            used = used_spares(layout, spare_pins(path), outputs)
            listed = purposes.get(level, {})
            if used and level not in purposes:
                raise TableError(f"the final layout of {level} uses {len(used)} spares ({', '.join(used)}), "
                                 f"and no --spares-used list gives their purpose")
            if set(used) != set(listed):
                missing = sorted(set(used) - set(listed)) + sorted(set(listed) - set(used))
                raise TableError(f"the spares used in the final layout of {level} differ from its spare list "
                                 f"in {', '.join(missing)}")
            for name, spare in used.items():
                if listed[name][0] != spare["master"]:
                    raise TableError(f"{name} is a {spare['master']}, and its spare list says {listed[name][0]}")
                used_rows.append((level, spare["cluster"], f"``{name}``", spare["master"].removeprefix("sg13g2_"),
                                  listed[name][1], ", ".join(f"``{net}``" for net in spare["drives"])))
            cells = sum(len(members) for _, _, _, members in clusters)
            logic = sum(1 for instance in layout["instances"].values() if instance["master"].startswith("sg13g2_")
                        and not re.match(r"sg13g2_(fill|decap|tap|antenna)", instance["master"]))
            summary.append((level, SPARE_DOMAINS[level], len(clusters), cells, logic, f"{100.0 * cells / logic:.2f}",
                            len(used)))
            for number, centre_x, centre_y, members in clusters:
                roles.update(role for role, _ in members)
                taken = [role for role in SPARE_ROLES if any(spare["cluster"] == number and spare["role"] == role
                                                             for spare in used.values())]
                rows.append((level, SPARE_DOMAINS[level], number, f"{centre_x:.2f}, {centre_y:.2f}",
                             cluster_cells(members), f"``spare_c{number}_*``", ", ".join(taken)))
            say(f"{level}: {len(clusters)} spare clusters, {cells} cells, {100.0 * cells / logic:.2f}% of {logic}"
                + (f", {len(used)} used" if used else ""))
        known = [role for role in SPARE_ROLES if role in roles]
        named = known + sorted(roles - set(known))
        text = (f"Every spare is named ``spare_cNNN_ROLE``, where NNN numbers the cluster within its level and "
                f"ROLE is one of {', '.join(named[:-1])} and {named[-1]}. The tie cells tie_K hold the cluster's "
                f"inputs low through the nets ``spare_cNNN_low_K``, and every other output is open. A cluster's "
                f"location is the centre of the box around its cells, the cells are given by master without the "
                f"prefix ``sg13g2_``, and the share counts the level's standard cells other than fill, decap and "
                f"antenna diodes.")
        summary_header = ("level", "domain", "clusters", "spare cells", "standard cells", "share (%)")
        map_header = ("level", "domain", "cluster", "location (um)", "cells", "instances")
        if used_rows:
            text = text.replace("and every other output is open.",
                                "and every other output is open, except on the spares that a metal-only change "
                                "wired into the design. The column used gives their roles, and the last table "
                                "gives each used spare with its purpose and the nets that its output drives.")
            summary_header += ("used",)
            map_header += ("used",)
            used_table = [""] + table(("level", "cluster", "spare", "cell", "purpose", "output drives"), used_rows)
        else:
            summary = [row[:-1] for row in summary]
            rows = [row[:-1] for row in rows]
            used_table = []
        lines += section("spares", textwrap.wrap(text, 76) + [""] + table(summary_header, summary)
                         + [""] + table(map_header, rows) + used_table)

        # Upright supply straps on TopMetal1, which the abstract gives as pins
        rows = []
        for net in ("VDD_AON", "VDD_SW", "VSS"):
            shapes = [shape for shape in supply_shapes(top, net) if shape[4] - shape[2] > shape[3] - shape[1]]
            if not shapes:
                raise TableError(f"the top's DEF has no TopMetal1 strap of {net}")
            layers = {shape[0] for shape in shapes}
            widths = collections.Counter(round(shape[3] - shape[1], 2) for shape in shapes)
            centres = sorted({round((shape[1] + shape[3]) / 2, 2) for shape in shapes
                              if round(shape[3] - shape[1], 2) == widths.most_common(1)[0][0]})
            strap = widths.most_common(1)[0][0]
            rows.append((net, "/".join(sorted(layers)), len(centres), f"{strap:.2f}",
                         f"{centres[0]:.2f} to {centres[-1]:.2f}"))
        lines += section("supplies", table(("net", "layer", "straps", "width (um)", "strap centres x (um)"), rows))

        # Chip taps, each on a strap of its own net and of no other
        with open(arguments.config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        if set(sources) != {"VDD_AON", "VDD_SW", "VSS"}:
            raise TableError(f"{arguments.config} gives taps of {', '.join(sorted(sources))}")
        rows = []
        for net in ("VDD_AON", "VDD_SW", "VSS"):
            for layer, x, y in sources[net]:
                owners = [name for name in ("VDD_AON", "VDD_SW", "VSS") for shape in supply_shapes(top, name)
                          if shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]]
                if set(owners) != {net}:
                    raise TableError(f"the {net} tap at {x}, {y} lies on {', '.join(sorted(set(owners))) or 'no strap'}")
                rows.append((net, layer, f"{x:.2f}", f"{y:.2f}"))
        say(f"{len(rows)} taps, each on a {', '.join(sorted({row[1] for row in rows}))} strap of its own net")
        lines += section("taps", table(("net", "layer", "x (um)", "y (um)"), rows))

        # Mean clock arrival at the top's registers, which the port budgets count from
        problem = check_run("cta_top", arguments.run, arguments.top_def)
        if problem:
            raise TableError(problem)
        with open(os.path.join(arguments.run, "report.json")) as handle:
            figures = json.load(handle)["figures"]
        rows = []
        for clock in ("clk_core", "hclk", "tck"):
            values = []
            for corner in CORNERS:
                key = f"clock_arrival_{clock}_func_on_{corner}_ns"
                if key not in figures:
                    raise TableError(f"the run {arguments.run} has no figure {key}")
                values.append(f"{figures[key]:.3f}")
            rows.append((clock, *values))
        lines += section("latency", table(("clock", "slow (ns)", "typical (ns)", "fast (ns)"), rows))

        # Static drop of each rail at each level, which add up
        problem = check_run("cta_meas", arguments.meas_run, getattr(arguments, "meas_def", None))
        if problem:
            raise TableError(problem)
        drops = {}
        for level, run in (("cta_meas", arguments.meas_run), ("cta_top", arguments.run)):
            with open(os.path.join(run, "report.json")) as handle:
                items = json.load(handle)["checks"]["ir"]["items"]
            for item in items:
                match = re.fullmatch(r"drop/(\w+)", item["name"])
                value = re.match(r"([\d.]+) %", item["text"])
                if match and value:
                    drops[(level, match.group(1))] = float(value.group(1))
        rows = []
        for net in ("VDD_AON", "VDD_SW", "VSS"):
            parts = [drops.get((level, net)) for level in ("cta_meas", "cta_top")]
            if parts[1] is None:
                raise TableError(f"the run {arguments.run} gives no drop of {net}")
            total = sum(part for part in parts if part is not None)
            rows.append((net, "none" if parts[0] is None else f"{parts[0]:.2f}", f"{parts[1]:.2f}",
                         f"{total:.2f}", f"{total * 1.25:.2f}", f"{2.0 - total * 1.25:.2f}"))
        lines += section("drop", table(("rail", "cta_meas (%)", "cta_top (%)", "both at peak (%)",
                                        "at 1.25 x peak (%)", "margin to 2% (%)"), rows))

        # Scan chains and their lengths
        lengths = collections.Counter()
        for path in arguments.chains:
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.split()
                    if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                        raise TableError(f"{path}:{number}: unparsed line {line.strip()}")
                    lengths[int(fields[0])] += 1
        if sorted(lengths) != list(range(20)):
            raise TableError(f"the chain reports give the chains {sorted(lengths)}, not 0 to 19")
        clocks = {chain: "clk_core" for chain in range(17)}
        clocks.update({17: "hclk", 18: "hclk", 19: "tck"})
        rows = [(f"{chain}", "cta_meas" if chain < 16 else "cta_top", clocks[chain], lengths[chain]) for chain in range(20)]
        say(f"20 scan chains of {min(lengths.values())} to {max(lengths.values())} flops")
        lines += section("chains", table(("chain", "level", "clock", "flops"), rows))

        # TopMetal2 that the block draws
        import klayout.db as db
        gds = db.Layout()
        gds.read(arguments.gds)
        index = gds.find_layer(134, 0)
        count = 0
        if index is not None:
            iterator = gds.top_cells()[0].begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
        say(f"{count} TopMetal2 shapes in {arguments.gds}")
        rows = [("TopMetal2 area over the block", f"0.00, 0.00 to {width:.2f}, {height:.2f}"),
                ("TopMetal2 shapes of the block", str(count))]
        lines += section("topmetal2", table(("item", "value"), rows))
    except (TableError, LayoutError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL {error}")
        return 1

    text = "\n".join(lines)
    if arguments.check:
        with open(arguments.output) as handle:
            if handle.read() != text:
                say(f"FAIL {arguments.output} is not what the final layout gives: run make integration-tables")
                return 1
        say(f"PASS {arguments.output} matches the final layout")
        return 0
    with open(arguments.output, "w") as handle:
        handle.write(text)
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
