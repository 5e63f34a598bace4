#!/usr/bin/env python3
# Power estimate of the idle phase

import argparse
import io
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import breakdown
from breakdown import InputError, fmt, heading, progress, register_group, table, unit_of

PERIOD_NS = 8.0
SCOPE = "cta_tb.dut"


class Dump:
    """Toggles of every signal in each dump window, and SRAM accesses at the clock edges."""

    def __init__(self, path, windows, watched):
        self.windows = windows
        self.names = defaultdict(list)
        self.widths = {}
        self.toggles = {name: defaultdict(int) for name in windows}
        self.edges = {name: defaultdict(int) for name in windows}
        self.joint = {name: defaultdict(int) for name in windows}
        self.watched = watched
        self.read(breakdown.need_file(path))

    def window_of(self, time_ns):
        for name, (start, end) in self.windows.items():
            if start < time_ns <= end:
                return name
        return None

    def read(self, path):
        progress(f"reading {path}")
        scope = []
        values = {}
        scale = None
        time_ns = 0.0
        clocks = {}
        before = {}
        with open(path) as handle:
            for line in handle:
                if line.startswith("$enddefinitions"):
                    break
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    match = re.match(r"(\d+)\s*(ps|ns|fs)", " ".join(words[1:]))
                    if not match:
                        raise InputError(f"{path}: timescale not understood: {line.strip()}")
                    scale = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    code = words[3]
                    name = ".".join(scope + [words[4]])
                    self.names[code].append(name)
                    self.widths[code] = int(words[2])
            if scale is None:
                raise InputError(f"{path}: no timescale")

            # Clock and enable signals of the watched SRAM ports and gates
            codes = {}
            for code, names in self.names.items():
                for name in names:
                    codes[name] = code
            for key, signals in self.watched.items():
                for signal in signals.values():
                    if signal not in codes:
                        raise InputError(f"{path}: no signal {signal}")
                clocks.setdefault(codes[signals["clk"]], []).append(key)
            self.watched_codes = {key: {role: codes[signal] for role, signal in signals.items()}
                                  for key, signals in self.watched.items()}

            window = None
            for line in handle:
                first = line[0]
                if first == "#":
                    time_ns = int(line[1:]) * scale
                    window = self.window_of(time_ns)
                    before = {}
                    continue
                if first == "$":
                    continue
                if first == "b":
                    bits, code = line[1:].split()
                elif first in "01xzXZ":
                    bits, code = first, line[1:].strip()
                elif first == "r" or not line.strip():
                    continue
                else:
                    raise InputError(f"{path}: line not understood: {line.strip()[:80]!r}")
                old = values.get(code)
                values[code] = bits
                before.setdefault(code, old)
                if old is None or window is None:
                    continue

                # Sample the watched enables on a rising clock
                if code in clocks and old == "0" and bits == "1":
                    for key in clocks[code]:
                        roles = self.watched_codes[key]
                        # The enables as they stood before this instant
                        state = {role: before.get(roles[role], values.get(roles[role])) for role in roles}
                        self.edges[window][key] += 1
                        pattern = tuple(state[role] for role in sorted(roles) if role != "clk")
                        self.joint[window][(key, pattern)] += 1
                if "x" in bits or "z" in bits or "x" in old or "z" in old:
                    continue
                if bits == old:
                    continue
                width = self.widths[code]
                self.toggles[window][code] += bin(int(bits, 2) ^ int(old, 2)).count("1") if width > 1 else 1

    def cycles(self, window):
        start, end = self.windows[window]
        return (end - start) / PERIOD_NS


def main():
    parser = argparse.ArgumentParser(description="Power estimate of the idle phase")
    parser.add_argument("--level", required=True, choices=["cta_meas", "cta_top"])
    parser.add_argument("--run", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--idle", default="1300:124300", help="idle window in ns, FROM:TO")
    parser.add_argument("--peak", default="300000:320000", help="peak slice in ns, FROM:TO")
    parser.add_argument("--sram-lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--update")
    arguments = parser.parse_args()
    command = (f"python3 scripts/power/idle.py --level {arguments.level} --run {arguments.run} "
               f"--vcd {arguments.vcd}")
    if arguments.update:
        command += f" --update {arguments.update}"
    try:
        windows = {}
        for name, text in (("idle", arguments.idle), ("peak", arguments.peak)):
            match = re.match(r"^(\d+):(\d+)$", text)
            if not match:
                raise InputError(f"window {text!r} is not FROM:TO")
            windows[name] = (float(match.group(1)), float(match.group(2)))
        analysis = breakdown.Analysis(arguments.level, arguments.run, arguments.sram_lib)
        text = io.StringIO()
        estimate(analysis, arguments, windows, command, text)
        if arguments.update:
            breakdown.update_record(arguments.update, f"{arguments.level} idle", text.getvalue())
        else:
            sys.stdout.write(text.getvalue())
    except InputError as error:
        print(f"idle: FAIL: {error}", file=sys.stderr)
        return 1
    progress("done")
    return 0


def estimate(analysis, arguments, windows, command, out):
    level = analysis.level
    prefix = f"{SCOPE}.u_meas." if level == "cta_meas" else f"{SCOPE}."

    # SRAM ports and clock gates to sample at their clock edges
    srams, _ = breakdown.sram_rows(analysis)
    watched = {}
    for sram in srams:
        wrapper = sram["name"].rsplit(".", 1)[0]
        port = sram["port"].lower()
        if sram["master"].startswith("RM_IHPSG13_2P"):
            names = {"clk": f"{port}_clk", "men": f"{port}_men", "ren": f"{port}_ren", "wen": f"{port}_wen"}
        else:
            names = {"clk": "clk", "men": "men", "ren": "ren", "wen": "wen"}
        watched[(sram["name"], sram["port"])] = {role: f"{prefix}{wrapper}.{signal}" for role, signal in names.items()}
    gates = [name for name, kind in analysis.kind.items() if kind == "clock gate"]
    for gate in gates:
        wrapper = gate.rsplit(".", 1)[0]
        watched[(gate, "gate")] = {"clk": f"{prefix}{wrapper}.clk", "en": f"{prefix}{wrapper}.enable"}
    dump = Dump(arguments.vcd, windows, watched)

    # Register toggles a bit and cycle, by netlist register group
    groups = analysis.registers()
    rtl = {window: defaultdict(float) for window in windows}
    bits = defaultdict(int)
    for code, names in dump.names.items():
        for name in names:
            if not name.startswith(prefix) or (level == "cta_top" and name.startswith(f"{SCOPE}.u_meas.")):
                continue
            group = re.sub(r"\[\d+\]", "", name[len(prefix):])
            if group in groups:
                for window in windows:
                    rtl[window][group] += dump.toggles[window][code]
                bits[group] += dump.widths[code]
    matched = sum(groups[group]["bits"] for group in bits)
    total_bits = sum(entry["bits"] for entry in groups.values())
    progress(f"{len(bits)} of {len(groups)} register groups found in the dump, {matched} of {total_bits} bits")

    # Flip-flop power split into a clock part and a data part
    held = []
    for name, kind in analysis.kind.items():
        if kind != "flop":
            continue
        q = analysis.activity.get(f"{name}.Q")
        d = analysis.activity.get(f"{name}.D")
        clock = analysis.activity.get(f"{name}.CLK")
        if q and d and clock and q[0] == 0 and d[0] == 0 and clock[0] > 0:
            held.append(analysis.power(name)[0] * 1e-3 / clock[0])
    if not held:
        raise InputError("no flip-flop without data activity to take the clock energy from")
    held.sort()
    clock_energy = held[len(held) // 2]

    gate_duty = {}
    for gate in gates:
        edges = {window: dump.edges[window][(gate, "gate")] for window in windows}
        duty = {}
        for window in windows:
            high = dump.joint[window].get(((gate, "gate"), ("1",)), 0)
            duty[window] = high / edges[window] if edges[window] else 0.0
        gate_duty[gate] = duty

    flop_clock = {window: defaultdict(float) for window in windows}
    flop_data = defaultdict(float)
    flop_leakage = defaultdict(float)
    toggles_peak = 0.0
    for name, kind in analysis.kind.items():
        if kind != "flop":
            continue
        unit = unit_of(name, level)
        clock = analysis.activity[f"{name}.CLK"][0]
        gate = analysis.flop_gate(name)
        signoff_duty = analysis.duty(analysis.design.pin_nets[(gate, "GATE")]) if gate else 1.0
        internal, switching, leakage, total = analysis.power(name)
        peak_clock = min(clock_energy * clock, internal * 1e-3)
        idle_factor = gate_duty[gate]["idle"] / signoff_duty if gate and signoff_duty else 1.0
        flop_clock["peak"][unit] += peak_clock * 1e3
        flop_clock["idle"][unit] += peak_clock * idle_factor * 1e3
        flop_data[unit] += total - peak_clock * 1e3 - leakage
        flop_leakage[unit] += leakage
        toggles_peak += analysis.activity[f"{name}.Q"][0]
    energy_per_toggle = sum(flop_data.values()) * 1e-3 / toggles_peak

    unit_toggles = {window: defaultdict(float) for window in windows}
    for group, entry in groups.items():
        for window in windows:
            if group in bits and bits[group]:
                rate = rtl[window][group] / bits[group] / dump.cycles(window)
                unit_toggles[window][entry["unit"]] += rate * entry["bits"]

    # Logic, clock tree and SRAMs by unit
    logic = defaultdict(float)
    for name, kind in analysis.kind.items():
        if kind == "logic":
            owners = analysis.owner.get(name, ["unloaded"])
            for owner in owners:
                logic[owner] += analysis.power(name)[3] / len(owners)
    tree = defaultdict(float)
    for name in analysis.clock_cells:
        roots = analysis.clock_cells[name]
        gate = sorted(roots, key=lambda item: (item[1] is None, str(item)))[0][1]
        tree[gate] += analysis.power(name)[3]

    rows = []
    totals = {"peak": 0.0, "idle": 0.0}

    def add(label, peak, idle, basis):
        rows.append([label, fmt(peak), fmt(idle), basis])
        totals["peak"] += peak
        totals["idle"] += idle

    for gate, power in sorted(tree.items(), key=lambda item: -item[1]):
        if gate is None:
            add("clock tree, ungated", power, power, "runs every cycle in both phases")
        else:
            signoff_duty = analysis.duty(analysis.design.pin_nets[(gate, "GATE")])
            duty = gate_duty[gate]["idle"]
            add(f"clock tree under {gate.rsplit('.', 1)[0]}", power,
                power * duty / signoff_duty if signoff_duty else power,
                f"enable duty {signoff_duty:.3f} at peak, {duty:.3f} idle")
    for unit in sorted(flop_data, key=lambda item: -(flop_clock["peak"][item] + flop_data[item])):
        peak = flop_clock["peak"][unit] + flop_data[unit] + flop_leakage[unit]
        before = unit_toggles["peak"].get(unit, 0.0)
        after = unit_toggles["idle"].get(unit, 0.0)
        if before > 0:
            data = flop_data[unit] * after / before
        else:
            data = energy_per_toggle * after * breakdown.CLOCK_HZ * 1e3
        idle = flop_clock["idle"][unit] + data + flop_leakage[unit]
        add(f"flip-flops of {unit}", peak, idle,
            f"clock pins {fmt(flop_clock['peak'][unit])} and {fmt(flop_clock['idle'][unit])} mW, "
            f"output toggles {after:.2f} against {before:.2f} a cycle")
    for unit in sorted(logic, key=lambda item: -logic[item]):
        peak = logic[unit]
        if peak < 0.0005:
            continue
        before = unit_toggles["peak"].get(unit, 0.0)
        after = unit_toggles["idle"].get(unit, 0.0)
        if before > 0:
            idle = peak * after / before
            basis = f"register toggles {after:.2f} against {before:.2f} a cycle"
        else:
            idle = peak
            basis = "no register toggles to scale by, kept"
        add(f"logic of {unit}", peak, idle, basis)
    for sram in srams:
        key = (sram["name"], sram["port"])
        edges = dump.edges["idle"][key]
        peak = sram["figure_mw"]
        reads = writes = 0
        for (item, pattern), count in dump.joint["idle"].items():
            if item != key:
                continue
            men, ren, wen = pattern
            if men == "1" and ren == "1" and wen != "1":
                reads += count
            if men == "1" and wen == "1" and ren != "1":
                writes += count
        scale = sram["cycles"] * 1e-9
        access = (reads * sram["read_pj"] + writes * sram["write_pj"]) / edges * scale if edges else 0.0
        # A two-port macro's figure stands on its first port
        if sram["port"] != "A":
            peak = 0.0
        add(f"{sram['name'].rsplit('.', 1)[0]} {sram['port']}", peak, access,
            f"{reads / edges if edges else 0:.4f} reads and {writes / edges if edges else 0:.4f} writes a cycle idle")
    own = analysis.figures["power_mw"]
    if level == "cta_top":
        own -= analysis.figures["macro_power_mw"] - sum(sram["figure_mw"] for sram in srams if sram["port"] == "A")
    other = own - totals["peak"]
    add("the rest (leakage, spares, ties)", other, other, "kept")

    scope = "the top's own cells, without the partition," if level == "cta_top" else "the partition"
    print(f"The estimate below covers {scope} and is generated by ``{command}``. The peak column is sign-off's "
          f"figure split as the breakdown splits it. The idle column scales each part by the activity of the "
          f"simulator's run of the RTL, from {windows['idle'][0]:,.0f} to {windows['idle'][1]:,.0f} ns "
          f"against the peak slice from {windows['peak'][0]:,.0f} to {windows['peak'][1]:,.0f} ns.\n",
          file=out)
    print(table(["part", "peak mW", "idle mW", "basis"], rows), file=out)
    print(file=out)
    access_rows = []
    for sram in srams:
        key = (sram["name"], sram["port"])
        cells = [f"{sram['name'].rsplit('.', 1)[0]} {sram['port']}"]
        for window in ("peak", "idle"):
            edges = dump.edges[window][key]
            reads = writes = 0
            for (item, pattern), count in dump.joint[window].items():
                if item != key:
                    continue
                men, ren, wen = pattern
                reads += count if men == "1" and ren == "1" and wen != "1" else 0
                writes += count if men == "1" and wen == "1" and ren != "1" else 0
            cells += [f"{reads / edges:.4f}" if edges else "no clock", f"{writes / edges:.4f}" if edges else ""]
        access_rows.append(cells)
    for gate in gates:
        access_rows.append([f"{gate.rsplit('.', 1)[0]} enable", f"{gate_duty[gate]['peak']:.4f}", "",
                            f"{gate_duty[gate]['idle']:.4f}", ""])

    rtl_peak = sum(unit_toggles["peak"].values())
    liberty = analysis.library.clock_energy_pj("sg13g2_sdfrbpq_1") * 1e3
    print(f"The clock pins of the flip-flops are taken at {clock_energy * 1e15:.2f} fJ a clock toggle, the median "
          f"of sign-off's figures for flip-flops whose data does not change (the kit Liberty gives "
          f"{liberty:.2f} fJ a cycle for a held sg13g2_sdfrbpq_1), and those behind a gate in proportion to its "
          f"enable. In all they draw {fmt(sum(flop_clock['peak'].values()))} mW at the peak and "
          f"{fmt(sum(flop_clock['idle'].values()))} mW idle. The rest of a flip-flop's figure is scaled by its "
          "unit's register toggles in the two windows, and so is each unit's logic.", file=out)
    print(file=out)
    print(f"The peak column adds up to {fmt(totals['peak'])} mW and the idle column to {fmt(totals['idle'])} mW. "
          f"In the peak slice the simulator's RTL registers toggle {rtl_peak:.1f} bits a cycle against "
          f"{sum(analysis.activity[f'{n}.Q'][0] for n, k in analysis.kind.items() if k == 'flop') / breakdown.CLOCK_HZ:.1f} "
          f"in sign-off's activity of the final netlist over the whole peak window, and {matched} of the "
          f"{total_bits} flip-flops have a register of the same name in the dump.", file=out)
    print(file=out)
    print("The SRAM accesses and clock gate enables of the same run, counted at each rising edge of their "
          "clock:\n", file=out)
    print(table(["port or gate", "reads, peak slice", "writes, peak slice", "reads, idle", "writes, idle"],
                access_rows), file=out)
    print(file=out)


if __name__ == "__main__":
    sys.exit(main())
