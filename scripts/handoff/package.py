#!/usr/bin/env python3
# Hand-off package of the block

import argparse
import collections
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "gate"))
from netlist import NetlistError, read_netlist  # noqa: E402
sys.path.insert(0, HERE)
from layout import LayoutError, read_def, supply_shapes  # noqa: E402

SHORT = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
VOLTAGE = {"slow_1p08V_125C": 1.08, "typ_1p20V_25C": 1.20, "fast_1p32V_m40C": 1.32}
SUPPLIES = {"VDD_AON": "primary_power", "VDD_SW": "primary_power", "VSS": "primary_ground"}
SRAM_GDS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# Repository files that the package is built from
# The sign-off runs record their own configuration, so it is not listed.
SOURCES = ("Makefile", "scripts/handoff", "scripts/gate/netlist.py", "constraints/cta_top", "constraints/cta_meas",
           "flow/upf", "flow/eco", "eco",
           "flow/common.mk", "tools/tools.mk")


class PackageError(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise PackageError(f"missing or empty file {path}")
    return path


def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item:
            raise PackageError(f"{what} '{item}' is not LEVEL=PATH")
        level, path = item.split("=", 1)
        found[level] = path
    return found


# A sign-off run serves when its inputs are today's files and its parasitics passed
# A level's run may be of an ECO of it, whose configuration is named
# LEVEL_CHANGE and whose layout lies in its own folder.
def check_run(level, run, layout=None):
    layout = layout or f"build/{level}/final.def"
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        return f"{run} has no report.json"
    with open(report_path) as handle:
        report = json.load(handle)
    name = report.get("name") or ""
    if name != level and not name.startswith(f"{level}_"):
        return f"{run} is a run of {report.get('name')}"
    inputs = report.get("inputs", {})
    if layout not in inputs:
        return f"{run} does not list {layout} among its inputs"
    for key, digest in inputs.items():
        if key.startswith("build/"):
            if not os.path.isfile(key) or sha256(key) != digest:
                return f"{key} has changed since the run {run}"
    parasitics = report.get("checks", {}).get("parasitics", {}).get("status")
    if parasitics != "pass":
        return f"the parasitics of {run} are {parasitics}"
    for name in (["layout/final.odb", "layout/final.v"] + [f"parasitics/{corner}.spef" for corner in SHORT]
                 + [f"timing/func_on/{corner}/sta.tsv" for corner in SHORT]):
        if not os.path.isfile(os.path.join(run, name)):
            return f"{run} lacks {name}"
    return None


def command_run(arguments):
    problem = check_run(arguments.level, arguments.run, arguments.def_)
    if problem:
        say(f"{arguments.level}: {problem}")
        return 1
    with open(os.path.join(arguments.run, "report.json")) as handle:
        verdict = json.load(handle).get("verdict")
    say(f"{arguments.level}: the sign-off run {arguments.run} ({verdict}) is of today's layout")
    return 0


# Commit of the repository, which must hold every source unchanged
def repository_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", *SOURCES], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise PackageError(f"git cannot tell the commit: {error}")
    if changed:
        raise PackageError("the package is built from committed files only, and these differ from the commit:\n"
                           + changed)
    return commit


def def_components(path):
    masters = collections.Counter()
    size = None
    with open(need(path)) as handle:
        inside = False
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                size = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] += 1
    if not masters:
        raise PackageError(f"{path} has no components")
    return masters, size


# Shapes by layer and instances by cell of every cell below a cell
def cell_tree(layout, cell):
    tree = {}
    for index in list(cell.called_cells()) + [cell.cell_index()]:
        current = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            count = current.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                shapes[f"{info.layer}/{info.datatype}"] = count
        children = collections.Counter(layout.cell(inst.cell_index).name for inst in current.each_inst())
        tree[current.name] = (shapes, dict(children))
    return tree


def check_gds(top_gds, meas_gds, top_def, meas_def, kit_sram_gds):
    say(f"reading {top_gds} and {meas_gds}")
    merged = db.Layout()
    merged.read(need(top_gds))
    partition = db.Layout()
    partition.read(need(meas_gds))
    if [cell.name for cell in merged.top_cells()] != ["cta_top"]:
        raise PackageError(f"{top_gds} has the top cells {[cell.name for cell in merged.top_cells()]}")
    if [cell.name for cell in partition.top_cells()] != ["cta_meas"]:
        raise PackageError(f"{meas_gds} has the top cells {[cell.name for cell in partition.top_cells()]}")

    # Every component of each level's DEF is an instance of its GDS cell
    for layout, name, def_path in ((merged, "cta_top", top_def), (partition, "cta_meas", meas_def)):
        masters, size = def_components(def_path)
        cell = layout.cell(name)
        placed = collections.Counter(layout.cell(inst.cell_index).name for inst in cell.each_inst())
        for master, count in masters.items():
            if placed.get(master, 0) != count:
                raise PackageError(f"{name}: the DEF places {count} {master}, the GDS {placed.get(master, 0)}")
        say(f"{name}: all {sum(masters.values())} components of the DEF are in the GDS, {len(masters)} masters")

    # The partition inside the top equals its own GDS
    inside = cell_tree(merged, merged.cell("cta_meas"))
    alone = cell_tree(partition, partition.cell("cta_meas"))
    if set(inside) != set(alone):
        raise PackageError(f"cta_meas in the top has other cells than its own GDS: "
                           f"{' '.join(sorted(set(inside) ^ set(alone))[:8])}")
    for name in sorted(inside):
        if inside[name] != alone[name]:
            raise PackageError(f"cell {name} holds other shapes or instances in the top than in the partition's GDS")
    shapes = sum(sum(entry[0].values()) for entry in alone.values())
    say(f"cta_meas in the top equals its own GDS: {len(alone)} cells, {shapes} shapes")

    # Cells without content only where the kit's SRAM layouts have them too
    allowed = set()
    for path in kit_sram_gds:
        layout = db.Layout()
        layout.read(need(path))
        allowed.update(cell.name for cell in layout.each_cell() if cell.is_empty())
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    strange = [name for name in empty if name not in allowed]
    if strange:
        raise PackageError(f"cells without content in {top_gds}: {' '.join(strange[:10])}")
    say(f"{len(empty)} cells without content, all of them empty in the kit's SRAM layouts too")


# Stitch the partition's netlist under the top's and check the pins between them
def stitch(top_path, meas_path, flat_path):
    try:
        top = read_netlist(top_path)
        meas = read_netlist(meas_path)
    except NetlistError as error:
        raise PackageError(str(error))
    if set(top) & set(meas):
        raise PackageError(f"both netlists define {' '.join(sorted(set(top) & set(meas)))}")
    partition = meas.get("cta_meas")
    if partition is None or "cta_top" not in top:
        raise PackageError("the netlists lack cta_top or cta_meas")
    instances = [name for name, cell in top["cta_top"].cells.items() if cell == "cta_meas"]
    if len(instances) != 1:
        raise PackageError(f"cta_top holds {len(instances)} instances of cta_meas")
    pins = top["cta_top"].instances[instances[0]]
    for port in partition.ports:
        if port not in pins or len(pins[port]) != len(partition.port_bits(port)):
            raise PackageError(f"{instances[0]}/{port} is not connected with its {len(partition.port_bits(port))} bits")
    extra = set(pins) - set(partition.ports)
    if extra:
        raise PackageError(f"{instances[0]} connects pins that cta_meas lacks: {' '.join(sorted(extra))}")
    with open(flat_path, "w") as flat:
        for path in (top_path, meas_path):
            with open(path) as handle:
                shutil.copyfileobj(handle, flat)
            flat.write("\n")
    say(f"stitched {flat_path}: {len(partition.ports)} partition ports connected by {instances[0]}")


def lef_blocks(text):
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        layers = collections.defaultdict(list)
        layer = None
        for line in match.group(2).split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer:
                layers[layer].append(tuple(float(value) for value in found.groups()))
        use = re.search(r"USE (\w+) ;", match.group(2))
        pins[match.group(1)] = (use.group(1) if use else None, layers)
    return pins


def tech_spacing(tech_lef, layer):
    with open(need(tech_lef)) as handle:
        text = handle.read()
    block = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}", text, re.MULTILINE | re.DOTALL)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.MULTILINE) if block else None
    if not spacing:
        raise PackageError(f"{tech_lef} gives no spacing of {layer}")
    return float(spacing.group(1))


# Antenna statements of every pin in the flow's abstract
# OpenROAD's write_abstract_lef writes none, while the place-and-route
# tool's abstract of the same final layout has them, so they are taken from
# there once its copy of the GDS is shown to be the package's.
def flow_antennas(flow_lef, flow_gds, top_gds):
    if sha256(need(flow_gds)) != sha256(need(top_gds)):
        raise PackageError(f"{flow_lef} is not an abstract of this layout, {flow_gds} differs from {top_gds}")
    with open(need(flow_lef)) as handle:
        text = handle.read()
    statements = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        statements[match.group(1)] = re.findall(r"^ +ANTENNA\w+ [^\n]*;$", match.group(2), re.MULTILINE)
    return lef_blocks(text), statements


# Copy the antenna statements of each signal pin, whose shapes must equal the flow's
def add_antennas(text, source, flow_lef, flow_pins, statements):
    pins = lef_blocks(text)
    if set(pins) != set(flow_pins):
        raise PackageError(f"the pins of {source} and {flow_lef} differ: "
                           f"{' '.join(sorted(set(pins) ^ set(flow_pins))[:8])}")
    added = 0
    for name, (use, layers) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if flow_pins[name][1] != layers:
            raise PackageError(f"pin {name} has other shapes in {source} than in {flow_lef}")
        lines = statements.get(name, [])
        if not any(line.split()[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") for line in lines):
            raise PackageError(f"pin {name} has no antenna gate or diffusion area in {flow_lef}")
        block = "".join(f"    {' '.join(line.split())}\n" for line in lines)
        text, count = re.subn(rf"(^  PIN {re.escape(name)}\n(?:    (?:DIRECTION|USE) [^\n]*\n)+)(    PORT\n)",
                              lambda match: match.group(1) + block + match.group(2), text, count=1, flags=re.MULTILINE)
        if count != 1:
            raise PackageError(f"pin {name} of {source} is not DIRECTION and USE followed by PORT")
        added += 1
    return text, added


# Supply pins with every TopMetal1 shape of their nets, and TopMetal1
# blocked except at them, which the chip's grid lands on
def finish_lef(source, target, ports, tech_lef, layout, flow_lef, flow_pins, statements):
    with open(need(source)) as handle:
        text = handle.read()
    added = 0
    for supply in SUPPLIES:
        listed = lef_blocks(text).get(supply, (None, {}))[1].get("TopMetal1", [])
        known = {tuple(round(value, 3) for value in box) for box in listed}
        missing = [shape[1:] for shape in supply_shapes(layout, supply) if tuple(shape[1:]) not in known]
        if not missing:
            continue
        port = "    PORT\n      LAYER TopMetal1 ;\n" + "".join(
            f"        RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n" for box in missing) + "    END\n"
        text, count = re.subn(rf"(^  PIN {supply}\n(?:.*\n)*?)(  END {supply}\n)",
                              lambda match: match.group(1) + port + match.group(2), text, count=1, flags=re.MULTILINE)
        if count != 1:
            raise PackageError(f"{source} has no pin {supply} to extend")
        added += len(missing)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.MULTILINE)
    if not size:
        raise PackageError(f"{source} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = lef_blocks(text)
    for port in ports:
        if port not in pins or not pins[port][1]:
            raise PackageError(f"{source} has no shape of the port {port}")
    for supply in SUPPLIES:
        if supply not in pins or "TopMetal1" not in pins[supply][1]:
            raise PackageError(f"{source} has no TopMetal1 shape of the supply pin {supply}")
    if "TopMetal2" in text:
        raise PackageError(f"{source} names TopMetal2, which belongs to the chip")
    if "ANTENNA" in text:
        raise PackageError(f"{source} already holds antenna statements")
    text, antennas = add_antennas(text, source, flow_lef, flow_pins, statements)

    spacing = tech_spacing(tech_lef, "TopMetal1")
    unit = 1000
    free = db.Region()
    for supply in SUPPLIES:
        for box in pins[supply][1]["TopMetal1"]:
            free.insert(db.Box(*(int(round(value * unit)) for value in box)))
    free.merge()
    blocked = (db.Region(db.Box(0, 0, int(round(width * unit)), int(round(height * unit))))
               - free.sized(int(round(spacing * unit))))
    boxes = [polygon.bbox() for polygon in blocked.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each()]
    rectangles = "".join(f"     RECT  {box.left / unit:g} {box.bottom / unit:g} {box.right / unit:g} {box.top / unit:g} ;\n"
                         for box in boxes)

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
    if not obstruction:
        raise PackageError(f"{source} has no obstruction")
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1))
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        if layer not in layers:
            raise PackageError(f"{source} has no obstruction on {layer}")
    body = re.sub(r"    LAYER TopMetal1 ;\n(     RECT[^\n]*\n)+", "    LAYER TopMetal1 ;\n" + rectangles, obstruction.group(1))
    text = text[:obstruction.start(1)] + body + text[obstruction.end(1):]
    with open(target, "w") as handle:
        handle.write(text)
    say(f"wrote {target}: {len(pins)} pins, {added} TopMetal1 supply wires added to their pins, "
        f"TopMetal1 blocked by {len(boxes)} rectangles {spacing:g} um clear of the supply pins, "
        f"antenna statements on {antennas} signal pins from {flow_lef}")
    return width, height


# Header, supply pins and estimate marks of a timing model
def finish_lib(source, target, corner, estimates, commit, run):
    with open(need(source)) as handle:
        text = handle.read()
    with open(need(estimates)) as handle:
        marked = {line.strip() for line in handle if line.strip()}

    for supply, kind in SUPPLIES.items():
        pattern = rf'    pin\("{supply}"\) \{{\n      direction : input;\n      capacitance : [\d.]+;\n    \}}\n'
        replacement = f'    pg_pin("{supply}") {{\n      voltage_name : {supply};\n      pg_type : {kind};\n    }}\n'
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise PackageError(f"{source} has no plain pin {supply} to turn into a supply pin")
    voltage = VOLTAGE[corner]
    maps = "".join(f"  voltage_map({supply}, {0.0 if kind == 'primary_ground' else voltage:.2f});\n"
                   for supply, kind in SUPPLIES.items())
    text, count = re.subn(r"(  nom_voltage\s*:[^\n]*\n)", lambda match: match.group(1) + maps, text, count=1)
    if count != 1:
        raise PackageError(f"{source} has no nominal voltage")

    found = 0
    for port in sorted(marked):
        pattern = rf'(\n(\s*)pin\("{re.escape(port)}"\) \{{\n)'
        text, count = re.subn(pattern, lambda match: match.group(1) + match.group(2)
                              + "  /* estimate: the arcs pass through the timing view of cta_meas */\n", text)
        if count != 1:
            raise PackageError(f"{source} has no pin {port} to mark")
        found += 1

    header = f"""/*
 * cta_top timing model at {corner}
 *
 * Mode func_on: the switched domain is on, and scan_en and test_mode are 0.
 * The model was written from the routed layout at commit {commit[:12]}, with
 * the parasitics of the sign-off run {run} at this corner, in a session that
 * loaded this corner alone, from the package's func_on constraints of this
 * corner without their driving cells. The arcs hold no derate, so apply
 * your own on-chip variation.
 *
 * Estimates: the {found} pins marked below have arcs that pass through the
 * timing view of the partition cta_meas, an abstract of its routed layout,
 * so their figures are estimates. No SRAM here has a typical view alone.
 * The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
 *
 * The min and max clock tree path values of each clock pin are the earliest
 * and latest arrival at its registers, the partition's registers included,
 * counted from the clock's edge at the input of the constraints' driving
 * cell on the port (sg13g2_buf_4), as sign-off counts them. They hold no
 * derate. The values that the timer wrote have been replaced, because it
 * gives only the wire to the partition's clock pin where that pin is the
 * earliest or the latest.
 *
 * Each clock-to-output arc carries one delay, the late one, so hold at the
 * outputs reads optimistic in this model. An asynchronous input (core_rst_n,
 * trst_n, gnss_pps, pwr_ack) has a setup arc to its clock in place of its
 * path delay. Time both with the netlists and parasitics (see the run record
 * "Hand-off read-back" for the figures).
 */
"""
    with open(target, "w") as handle:
        handle.write(header + text)
    say(f"wrote {target}: supply pins, {found} pins marked as estimates")


# Run a check script of its own, log it and stop on its failure
def run_check(work, name, arguments, failure):
    result = subprocess.run([sys.executable, "-B", os.path.join(HERE, f"check_{name}.py"), *arguments],
                            capture_output=True, text=True)
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(result.stdout.rstrip(), flush=True)
    if result.returncode:
        if result.stderr.strip():
            print(result.stderr.rstrip()[-2000:], flush=True)
        raise PackageError(failure)


def write_manifest(package, commit, target, notes):
    files = []
    for folder, _, names in os.walk(package):
        if os.path.relpath(folder, package).split(os.sep)[0] == "work":
            continue
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), package)
            if path not in ("manifest.txt", "SHA256SUMS"):
                files.append(path)
    files.sort()
    sums = [(sha256(os.path.join(package, path)), path) for path in files]
    with open(os.path.join(package, "SHA256SUMS"), "w") as handle:
        for digest, path in sums:
            handle.write(f"{digest}  {path}\n")
    with open(os.path.join(package, "manifest.txt"), "w") as handle:
        handle.write("Hand-off package of cta_top\n\n")
        handle.write(f"commit: {commit}\n")
        handle.write(f"built by: make {target}\n\n")
        for line in notes:
            handle.write(f"{line}\n")
        handle.write("\nSHA-256 of every file (also in SHA256SUMS, for sha256sum -c):\n\n")
        for digest, path in sums:
            handle.write(f"{digest}  {path}\n")
    say(f"wrote the manifest of {len(files)} files")


def command_assemble(arguments):
    package = arguments.package
    runs = pairs(arguments.run, "run")
    gds = pairs(arguments.gds, "gds")
    defs = pairs(arguments.def_, "def")
    corners = arguments.corners.split()
    modes = arguments.modes.split()
    work = os.path.join(package, "work")
    commit = repository_state()
    say(f"assembling {package} at commit {commit[:12]}")
    for level in ("cta_meas", "cta_top"):
        problem = check_run(level, runs[level], defs[level])
        if problem:
            raise PackageError(problem)
    notes = []

    # Layouts, each cell with every shape and instance once
    os.makedirs(os.path.join(package, "gds"), exist_ok=True)
    packaged = {}
    for level in ("cta_top", "cta_meas"):
        packaged[level] = os.path.join(package, "gds", f"{level}.gds")
        shutil.copyfile(need(gds[level]), packaged[level])
    run_check(work, "repeats", [packaged["cta_top"], packaged["cta_meas"]],
              "a cell of the package's GDS holds a shape or an instance twice")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds")
    check_gds(packaged["cta_top"], packaged["cta_meas"], defs["cta_top"], defs["cta_meas"],
              [os.path.join(kit, f"{name}.gds") for name in SRAM_GDS])
    notes.append(f"gds/cta_top.gds: {gds['cta_top']}, the routed top with the partition's GDS merged in")
    notes.append(f"gds/cta_meas.gds: {gds['cta_meas']}, the routed partition")
    notes.append("  no cell of either GDS holds a shape or an instance twice")

    # Netlists as sign-off wrote them from the final layouts
    os.makedirs(os.path.join(package, "netlist"), exist_ok=True)
    for level in ("cta_top", "cta_meas"):
        shutil.copyfile(os.path.join(runs[level], "layout", "final.v"), os.path.join(package, "netlist", f"{level}.v"))
        notes.append(f"netlist/{level}.v: {runs[level]}/layout/final.v, written from {defs[level]}")
    stitch(os.path.join(package, "netlist", "cta_top.v"), os.path.join(package, "netlist", "cta_meas.v"),
           os.path.join(package, "netlist", "cta_top_flat.v"))
    notes.append("netlist/cta_top_flat.v: both netlists in one file, cta_meas defined below cta_top")

    # Power intent, checked against the netlists
    os.makedirs(os.path.join(package, "upf"), exist_ok=True)
    shutil.copyfile(need(arguments.upf), os.path.join(package, "upf", "cta_top.upf"))
    kit_lib = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                           "sg13g2_stdcell_typ_1p20V_25C.lib")
    run_check(work, "upf", ["--upf", os.path.join(package, "upf", "cta_top.upf"),
                            "--top-netlist", os.path.join(package, "netlist", "cta_top.v"),
                            "--meas-netlist", os.path.join(package, "netlist", "cta_meas.v"),
                            "--liberty", kit_lib], "the UPF does not match the netlists")
    notes.append(f"upf/cta_top.upf: {arguments.upf}, checked against the netlists")

    # Abstract and timing models
    top_ports = read_netlist(os.path.join(package, "netlist", "cta_top.v"))["cta_top"]
    ports = [bit for port in top_ports.ports for bit in top_ports.port_bits(port)]
    os.makedirs(os.path.join(package, "lef"), exist_ok=True)
    flow_pins, statements = flow_antennas(arguments.flow_lef, arguments.flow_gds, gds["cta_top"])
    packaged_lef = os.path.join(package, "lef", "cta_top.lef")
    finish_lef(os.path.join(work, "cta_top.lef"), packaged_lef, ports, arguments.tech_lef, read_def(defs["cta_top"]),
               arguments.flow_lef, flow_pins, statements)
    run_check(work, "antennas", ["--lef", packaged_lef, "--reference", arguments.flow_lef,
                                 "--netlist", os.path.join(package, "netlist", "cta_top.v")],
              "the abstract's antenna statements are missing or differ from the flow's abstract")
    notes.append("lef/cta_top.lef: abstract of the routed top, supply pins with every TopMetal1 shape of their nets")
    notes.append(f"  antenna statements of every signal pin from {arguments.flow_lef}, the flow's abstract of "
                 f"the same layout")
    os.makedirs(os.path.join(package, "lib"), exist_ok=True)
    for corner in corners:
        short = SHORT[corner]
        finish_lib(os.path.join(work, f"cta_top_{short}.lib"), os.path.join(package, "lib", f"cta_top_{short}.lib"),
                   corner, os.path.join(work, f"estimates.{corner}.txt"), commit, runs["cta_top"])
        notes.append(f"lib/cta_top_{short}.lib: timing model at {corner}, mode func_on")
    rise, fall = arguments.tree_tolerance.split()
    run_check(work, "clock_tree",
              [*(f"--top-liberty={SHORT[corner]}={os.path.join(package, 'lib', f'cta_top_{SHORT[corner]}.lib')}"
                 for corner in corners),
               *(f"--meas-liberty={SHORT[corner]}={need(os.path.join(work, f'cta_meas_{SHORT[corner]}.lib'))}"
                 for corner in corners),
               *(f"--top-arrivals={SHORT[corner]}={os.path.join(work, f'arrivals.{corner}.tsv')}" for corner in corners),
               "--top-run", runs["cta_top"], "--meas-run", runs["cta_meas"],
               "--tolerance-rise", rise, "--tolerance-fall", fall],
              "a clock tree value of a timing model differs from sign-off's clock arrivals")
    notes.append(f"  clock tree values of every clock pin within {rise} ns (rising edge) and {fall} ns (falling edge) "
                 f"of sign-off's arrivals, and those of the partition's view of {arguments.meas_views}, "
                 f"rewritten from its registers")

    # Parasitics as sign-off extracted them
    os.makedirs(os.path.join(package, "spef"), exist_ok=True)
    for level in ("cta_top", "cta_meas"):
        for corner in corners:
            shutil.copyfile(os.path.join(runs[level], "parasitics", f"{corner}.spef"),
                            os.path.join(package, "spef", f"{level}_{SHORT[corner]}.spef"))
            notes.append(f"spef/{level}_{SHORT[corner]}.spef: {runs[level]}/parasitics/{corner}.spef, "
                         f"sign-off's extraction at {corner}")

    # Constraints stand alone
    for mode in modes:
        for corner in corners:
            path = os.path.join(package, "sdc", f"cta_top_{mode}_{SHORT[corner]}.sdc")
            with open(need(path)) as handle:
                text = handle.read()
            for word in ("source", "reference_pin", "at_mean_arrival"):
                if re.search(rf"^[^#]*\b{word}\b", text, re.MULTILINE):
                    raise PackageError(f"{path} still uses {word}")
            notes.append(f"sdc/cta_top_{mode}_{SHORT[corner]}.sdc: mode {mode} at {corner}, plain port delays")

    write_manifest(package, commit, arguments.target, notes)
    say(f"PASS package {package} built at commit {commit[:12]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="build and check the hand-off package")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="whether a sign-off run is of today's layout")
    run.add_argument("--level", required=True)
    run.add_argument("--def", dest="def_", help="the level's final DEF, when it is not build/LEVEL/final.def")
    run.add_argument("--run", required=True)
    assemble = commands.add_parser("assemble", help="copy, check and list the package's files")
    assemble.add_argument("--package", required=True)
    assemble.add_argument("--target", required=True)
    assemble.add_argument("--run", action="append", required=True)
    assemble.add_argument("--gds", action="append", required=True)
    assemble.add_argument("--def", dest="def_", action="append", required=True)
    assemble.add_argument("--upf", required=True)
    assemble.add_argument("--tech-lef", required=True)
    assemble.add_argument("--flow-lef", required=True, help="the flow's abstract of the top")
    assemble.add_argument("--flow-gds", required=True, help="the GDS that the flow's abstract step copied beside it")
    assemble.add_argument("--meas-views", required=True, help="the partition's views, whose clock tree values are rewritten and checked")
    assemble.add_argument("--tree-tolerance", required=True, help="clock tree tolerances in ns, rising and falling")
    assemble.add_argument("--corners", required=True)
    assemble.add_argument("--modes", required=True)
    arguments = parser.parse_args()
    try:
        return command_run(arguments) if arguments.command == "run" else command_assemble(arguments)
    except (PackageError, LayoutError, OSError, RuntimeError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
