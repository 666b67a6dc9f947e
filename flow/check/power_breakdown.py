# Power breakdown of a sign-off run

import argparse
import collections
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    print("power: FAIL, the odb module is missing, so run this under openroad -python")
    sys.exit(1)

macro_budget_mw = 4.0
figure_keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
               "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
unit_order = [f"gen_copy[{index}].u_reader" for index in range(9)] + [
    "u_loader", "u_config", "u_west_if", "u_east_if", "u_slot_assigner",
    "gen_level1", "gen_level2", "u_level3", "u_root", "top", "SRAMs", "clock tree", "spares", "physical"]
category_order = ["flops", "clock tree buffers", "ICGs", "SRAM clock buffers", "hold buffers", "other logic",
                  "spares", "macros", "physical"]
# List the stage databases in the order the flow writes them
hold_stages = [("cts/2_repaired.odb", "func", "clock tree"), ("cts/3_shift.odb", "shift", "clock tree"),
               ("route/1_global.odb", "func", "global route"), ("route/2_detail.odb", "func", "detail route"),
               ("eco/1_func.odb", "func", "routed"), ("eco/2_shift.odb", "shift", "routed")]


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def table(title, header, rows, note=None):
    """Print a text table with the first column left-aligned."""
    print()
    print(title)
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    print(rule)
    for index, row in enumerate(cells):
        print("  ".join(value.ljust(widths[0]) if column == 0 else value.rjust(widths[column])
                        for column, value in enumerate(row)))
        if index == 0:
            print(rule)
    print(rule)
    if note:
        print(note)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# Read the sign-off figures
def read_figures(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures section")
    missing = [key for key in figure_keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    print(f"power: read {path}, {report.get('name')} {report.get('verdict')}")
    return report.get("name", "?"), figures


# Read the per-instance power
def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    powers = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}:1: header is {first}, not {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: power does not parse: {line.strip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 1e-15:
                fail(f"{path}:{number}: total is not the sum of its parts")
            powers[fields[0]] = (fields[1], *values)
    print(f"power: read {path}, {len(powers)} instances")
    return powers


# Read the workload activity
def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            if not line.strip() or line.startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: not an activity line: {line[:80]}")
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: rate does not parse: {line[:80]}")
    if "core_clk" not in activity or activity["core_clk"][0] <= 0:
        fail(f"{path} has no toggle rate for core_clk")
    print(f"power: read {path}, {len(activity)} pins and ports")
    return activity


# Read clock arrivals and hold slacks of one corner
def read_timing(folder, corner):
    path = need(os.path.join(folder, "timing", "func", corner, "sta.tsv"))
    arrivals = {}
    holds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "sink" and fields[1] == "core_clk":
                    arrivals[fields[2].rsplit("/", 1)[0]] = float(fields[3]) * 1e3
                elif fields[0] == "slack" and fields[1] == "min":
                    holds[fields[5]] = (float(fields[4]) * 1e3, fields[6])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: does not parse: {line.strip()[:80]}")
    if not arrivals:
        fail(f"{path} has no core_clk sink arrivals")
    print(f"power: read {path}, {len(arrivals)} sinks, {len(holds)} hold endpoints")
    return arrivals, holds


# Name each instance's unit from its hierarchy
def named_unit(name):
    match = re.match(r"gen_copy\[(\d+)\]\.u_(reader|sram)", name)
    if match:
        return f"gen_copy[{match.group(1)}].u_reader" if match.group(2) == "reader" else "SRAMs"
    if name.startswith("spare_"):
        return "spares"
    for unit in ("u_loader", "u_config", "u_west_if", "u_east_if", "u_slot_assigner", "gen_level1", "gen_level2",
                 "u_level3", "u_root"):
        if name.startswith(unit + ".") or name.startswith(unit + "["):
            return unit
    match = re.match(r"u_(level2|level3|root|loader)_gate", name)
    if match:
        return {"level2": "gen_level2"}.get(match.group(1), "u_" + match.group(1))
    if name.startswith("u_sync") or name.startswith("u_clock_mux"):
        return "top"
    return None


class Netlist:
    """Cells, pins and nets of the layout database, with names as the power table writes them."""

    def __init__(self, path):
        database = odb.dbDatabase.create()
        odb.read_db(database, need(path))
        chip = database.getChip()
        if chip is None:
            fail(f"{path} holds no design")
        block = chip.getBlock()
        self.master = {}
        self.sequential = set()
        self.macros = set()
        self.physical = set()
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.ports = {}
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            master = inst.getMaster()
            self.master[name] = master.getName()
            if master.isBlock():
                self.macros.add(name)
            elif master.getType() != "CORE" or master.isFiller():
                self.physical.add(name)
            elif master.isSequential():
                self.sequential.add(name)
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial():
                    continue
                pin = iterm.getMTerm().getName()
                net_name = net.getName().replace("\\", "")
                if iterm.isOutputSignal():
                    self.outputs[name].append((pin, net_name))
                    self.drivers[net_name].append((name, pin))
                elif iterm.isInputSignal():
                    self.inputs[name].append((pin, net_name))
                    self.loads[net_name].append((name, pin))
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.isSpecial():
                continue
            net_name = net.getName().replace("\\", "")
            self.ports[bterm.getName().replace("\\", "")] = net_name
            if bterm.getIoType() == "INPUT":
                self.drivers[net_name].append((None, bterm.getName()))
            else:
                self.loads[net_name].append((None, bterm.getName()))
        odb.dbDatabase.destroy(database)
        print(f"power: read {path}, {len(self.master)} instances, {len(self.sequential)} sequential, "
              f"{len(self.macros)} macros")

    def is_icg(self, name):
        return self.master.get(name, "").startswith("ICG")

    def stops(self, name):
        """Say whether a trace ends at this instance."""
        return name is None or name in self.sequential or name in self.macros or name in self.physical


# Find the clock network from the clock port
def clock_network(netlist):
    clock_net = netlist.ports.get("core_clk")
    if clock_net is None:
        fail("the layout has no core_clk port")
    cells = {}
    domain = {}
    pending = [(clock_net, None)]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads[net]:
            if name is None:
                continue
            if netlist.is_icg(name):
                if pin != "CLK":
                    continue
                cells[name] = name
                for _, output in netlist.outputs[name]:
                    pending.append((output, name))
            elif name in netlist.sequential or name in netlist.macros:
                domain[name] = gate
            elif name not in netlist.physical:
                cells[name] = gate
                for _, output in netlist.outputs[name]:
                    pending.append((output, gate))
    return cells, domain


# Trace a cell forward to endpoints or back to start points
def trace(netlist, start, forward, limit=64):
    found = set()
    pending = [(start, 0)]
    seen = {start}
    while pending:
        name, depth = pending.pop()
        pins = netlist.outputs[name] if forward else netlist.inputs[name]
        for _, net in pins:
            for other, other_pin in (netlist.loads[net] if forward else netlist.drivers[net]):
                if netlist.stops(other):
                    if other is None or other not in netlist.physical:
                        found.add((other, other_pin))
                elif other not in seen and depth < limit:
                    seen.add(other)
                    pending.append((other, depth + 1))
    return found


# Attribute combinational cells to units by fan-out, then fan-in
def attribute(netlist, units, candidates):
    """Return each candidate's unit and the rule that settled it."""
    settled = {}
    passes = ((True, netlist.sequential, "flop fan-out"), (False, netlist.sequential, "flop fan-in"),
              (True, netlist.macros, "SRAM fan-out"), (False, netlist.macros, "SRAM fan-in"))
    for forward, targets, rule in passes:
        memo = {}
        for name in candidates:
            if name in settled:
                continue
            counts = cone(netlist, units, name, forward, targets, memo)
            if counts:
                settled[name] = (max(sorted(counts), key=lambda unit: counts[unit]), rule)
    return settled


def cone(netlist, units, start, forward, targets, memo):
    """Count the target pins of each unit in one cell's cone, without recursion."""
    # Paths are counted rather than distinct flops, which is cheap and lets reconvergent logic weigh its unit more.
    stack = [(start, False)]
    active = set()
    while stack:
        name, expanded = stack.pop()
        if name in memo:
            continue
        neighbours = []
        for _, net in (netlist.outputs[name] if forward else netlist.inputs[name]):
            neighbours += [other for other, _ in (netlist.loads[net] if forward else netlist.drivers[net])]
        if not expanded:
            active.add(name)
            stack.append((name, True))
            for other in neighbours:
                if not netlist.stops(other) and other not in memo and other not in active:
                    stack.append((other, False))
            continue
        counts = collections.Counter()
        for other in neighbours:
            if other in targets:
                if units.get(other) and units[other] != "spares":
                    counts[units[other]] += 1
            elif other in memo:
                counts.update(memo[other])
        memo[name] = counts
        active.discard(name)
    return memo[start]


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of one sign-off run")
    parser.add_argument("signoff", help="sign-off folder of one level, holding report.json")
    parser.add_argument("odb", help="final layout database of the same run")
    parser.add_argument("--flow", help="flow folder of the level, whose stage databases date the hold buffers")
    arguments = parser.parse_args(sys.argv[1:])

    name, figures = read_figures(arguments.signoff)
    powers = read_instances(arguments.signoff)
    activity = read_activity(arguments.signoff)
    arrivals_slow, _ = read_timing(arguments.signoff, "SS")
    arrivals_fast, holds_fast = read_timing(arguments.signoff, "FF")
    netlist = Netlist(arguments.odb)

    # Check the table against the layout and the report
    missing = sorted(set(netlist.master) - set(powers))
    extra = sorted(set(powers) - set(netlist.master))
    if missing or extra:
        fail(f"instances.tsv and the layout differ: {len(missing)} cells missing from the table"
             f" (first {missing[:1]}), {len(extra)} not in the layout (first {extra[:1]})")
    macro_count = len(netlist.macros)
    table_mw = sum(row[4] for row in powers.values()) * 1e3
    if abs(table_mw + macro_budget_mw * macro_count - figures["power_mw"]) > 0.01:
        fail(f"instances.tsv sums to {table_mw:.3f} mW, which with {macro_count} x {macro_budget_mw} mW"
             f" is not the reported {figures['power_mw']:.3f} mW")
    clock_rate = activity["core_clk"][0]
    cycle_rate = clock_rate / 2

    # Sort cells into categories and units
    clock_cells, domain = clock_network(netlist)
    units = {}
    category = {}
    for inst in netlist.master:
        unit = named_unit(inst)
        if inst in netlist.physical:
            category[inst], units[inst] = "physical", "physical"
        elif inst in netlist.macros:
            category[inst], units[inst] = "macros", "SRAMs"
        elif inst.startswith("spare_"):
            category[inst], units[inst] = "spares", "spares"
        elif inst in clock_cells or inst.startswith("clkload"):
            if netlist.is_icg(inst):
                category[inst] = "ICGs"
            elif inst.startswith("sram_clock_buffer_"):
                category[inst] = "SRAM clock buffers"
            else:
                category[inst] = "clock tree buffers"
            units[inst] = "clock tree"
        elif inst in netlist.sequential:
            category[inst], units[inst] = "flops", unit or "top"
        elif re.match(r"hold\d+$", inst):
            category[inst] = "hold buffers"
        else:
            category[inst] = "other logic"
            if unit:
                units[inst] = unit
    loose = [inst for inst in netlist.master if inst not in units]
    settled = attribute(netlist, units, loose)
    rules = collections.Counter()
    for inst in loose:
        unit, rule = settled.get(inst, ("top", "none"))
        units[inst] = unit
        rules[rule] += 1
    print(f"power: {len(loose)} flat cells attributed, " + ", ".join(f"{count} by {rule}"
                                                                     for rule, count in rules.items()))

    # Show the sign-off figures
    total = figures["power_mw"]
    macro = figures["macro_power_mw"]
    budget = macro_budget_mw * macro_count
    rows = [[key.replace("_mw", ""), f"{figures[key]:.3f}", share(figures[key], total)] for key in figure_keys]
    rows += [["macro, fixed budget", f"{budget:.3f}", share(budget, total)],
             ["macro, SRAM Liberty power", f"{macro - budget:.3f}", share(macro - budget, total)],
             ["rest of the block", f"{total - macro:.3f}", share(total - macro, total)]]
    table(f"Sign-off power of {name}", ["figure", "mW", "share"], rows,
          f"The fixed budget is {macro_budget_mw} mW for each of {macro_count} SRAMs.")

    # Sum power by unit and by category
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_category = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, (cell, internal, switching, leakage, total_w) in powers.items():
        for key, sums in ((units[inst], by_unit), (category[inst], by_category)):
            sums[key][0] += 1
            for index, value in enumerate((internal, switching, leakage, total_w), 1):
                sums[key][index] += value
    table_w = table_mw / 1e3
    rows = []
    readers = [0, 0.0, 0.0, 0.0, 0.0]
    for unit in unit_order + sorted(set(by_unit) - set(unit_order)):
        if unit not in by_unit:
            continue
        sums = by_unit[unit]
        if unit.endswith("u_reader"):
            readers = [a + b for a, b in zip(readers, sums)]
        rows.append([unit, sums[0], *(mw(value) for value in sums[1:]), share(sums[4], table_w)])
        if unit == "gen_copy[8].u_reader":
            rows.append(["readers, all nine", readers[0], *(mw(value) for value in readers[1:]),
                         share(readers[4], table_w)])
    rows.append(["total", sum(sums[0] for sums in by_unit.values()), *(mw(sum(sums[index] for sums in by_unit.values()))
                                                                       for index in range(1, 5)), "100.0%"])
    table("Power by unit", ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows,
          "Flat cells go to the unit with the most flop pins in their fan-out cone, or in their fan-in cone when"
          " the fan-out reaches no flop,\nand to the SRAMs when neither cone reaches a flop. Hold buffers follow"
          " the same rule.\nClock buffers, ICGs and SRAM clock buffers are the clock tree"
          " unit. The SRAM rows hold Liberty power only.")
    rows = [[key, by_category[key][0], *(mw(value) for value in by_category[key][1:]),
             share(by_category[key][4], table_w)] for key in category_order if key in by_category]
    table("Power by category", ["category", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"],
          rows)

    # Count threshold flavors by unit
    by_flavor = collections.defaultdict(lambda: [collections.Counter(), 0.0])
    left_out_w = {"macros": 0.0, "physical": 0.0}
    for inst, (cell, internal, switching, leakage, total_w) in powers.items():
        if inst in netlist.macros or inst in netlist.physical:
            left_out_w["macros" if inst in netlist.macros else "physical"] += leakage
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", netlist.master[inst])
        flavor = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "other"
        by_flavor[units[inst]][0][flavor] += 1
        by_flavor[units[inst]][1] += leakage

    def flavor_row(label, counts, leakage_w):
        return [label, *(counts[flavor] for flavor in ("RVT", "LVT", "SLVT", "other")),
                share(counts["SLVT"], sum(counts.values())), uw(leakage_w)]
    rows = []
    readers = [collections.Counter(), 0.0]
    for unit in unit_order + sorted(set(by_flavor) - set(unit_order)):
        if unit not in by_flavor:
            continue
        counts, leakage_w = by_flavor[unit]
        if unit.endswith("u_reader"):
            readers = [readers[0] + counts, readers[1] + leakage_w]
        rows.append(flavor_row(unit, counts, leakage_w))
        if unit == "gen_copy[8].u_reader":
            rows.append(flavor_row("readers, all nine", *readers))
    cells_w = sum(leakage_w for _, leakage_w in by_flavor.values())
    rows.append(flavor_row("total", sum((counts for counts, _ in by_flavor.values()), collections.Counter()),
                           cells_w))
    table("Threshold voltage by unit", ["unit", "RVT", "LVT", "SLVT", "other", "SLVT share", "leakage uW"], rows,
          f"Without the {len(netlist.macros)} macros and the {len(netlist.physical)} cells of the physical unit"
          f" (fill, taps, tie cells). Other is any suffix but _R, _L and _SL.\nThe macros leak"
          f" {uw(left_out_w['macros'])} uW and the physical cells {uw(left_out_w['physical'])} uW,"
          f" for {uw(cells_w + sum(left_out_w.values()))} uW in all with the total.")

    # Measure each clock gate
    gated = collections.defaultdict(list)
    for flop, gate in domain.items():
        gated[gate].append(flop)
    behind = collections.defaultdict(list)
    for cell, gate in clock_cells.items():
        if cell != gate:
            behind[gate].append(cell)
    rows = []
    for gate in sorted((gate for gate in gated if gate), key=lambda gate: (named_unit(gate) or "", gate)):
        output = next((net for pin, net in netlist.outputs[gate] if pin == "GCLK"), None)
        rate = activity.get(f"{gate}.GCLK", (None,))[0]
        source = "GCLK"
        if rate is None:
            first = next((cell for cell, pin in netlist.loads.get(output, []) if cell in clock_cells), None)
            rate = activity.get(f"{first}.A", (None,))[0] if first else None
            source = first or "none"
        if rate is None:
            fail(f"no toggle rate for the gated clock of {gate}")
        flops = gated[gate]
        flop_w = sum(powers[flop][4] for flop in flops)
        tree_w = sum(powers[cell][4] for cell in behind[gate]) + powers[gate][4]
        rate_text = f"{rate:.4g}" if source == "GCLK" else f"{rate:.4g} at {source}"
        rows.append([gate, named_unit(gate) or "-", rate_text, f"{100.0 * (1 - rate / clock_rate):.2f}%",
                     len(flops), len(behind[gate]), mw(flop_w), mw(tree_w)])
    ungated = [flop for flop in gated[None] if flop in netlist.sequential]
    rows.append(["ungated leaves", "-", f"{clock_rate:.4g}", "0.00%", len(ungated), len(behind[None]),
                 mw(sum(powers[flop][4] for flop in ungated)), mw(sum(powers[cell][4] for cell in behind[None]))])
    table("Clock gates", ["gate", "unit", "toggles/s", "stopped", "flops", "tree cells", "flops mW", "tree mW"], rows,
          f"Stopped is the share of workload cycles with the gated clock held, 1 - rate / {clock_rate:.4g}.\n"
          f"Tree power counts the gate and the buffers behind it. The ungated tree also clocks "
          f"{len([cell for cell in gated[None] if cell in netlist.macros])} SRAMs.")

    # Show which units sit on ungated leaves
    leaves = collections.defaultdict(lambda: [0, 0.0])
    for flop in ungated:
        leaves[units[flop]][0] += 1
        leaves[units[flop]][1] += powers[flop][4]
    rows = [[unit, count, mw(power_w)]
            for unit, (count, power_w) in sorted(leaves.items(), key=lambda item: -item[1][0])]
    table("Flops on ungated leaves", ["unit", "flops", "flops mW"], rows)

    # Count clock buffers by cell
    cells_by_master = collections.defaultdict(lambda: [0, 0.0])
    for inst, kind in category.items():
        if kind in ("clock tree buffers", "SRAM clock buffers", "ICGs"):
            key = (kind, netlist.master[inst])
            cells_by_master[key][0] += 1
            cells_by_master[key][1] += powers[inst][4]
    rows = [[master, kind, count, mw(power_w), share(power_w, table_w)]
            for (kind, master), (count, power_w) in sorted(cells_by_master.items(), key=lambda item: -item[1][1])]
    rows.append(["total", "", sum(value[0] for value in cells_by_master.values()),
                 mw(sum(value[1] for value in cells_by_master.values())),
                 share(sum(value[1] for value in cells_by_master.values()), table_w)])
    table("Clock tree cells", ["cell", "kind", "count", "mW", "share"], rows)

    # Split the tree by the role its builder names
    roles = collections.defaultdict(lambda: [0, 0.0])
    for inst, kind in category.items():
        if kind not in ("clock tree buffers", "SRAM clock buffers", "ICGs"):
            continue
        role = next((label for prefix, label in (("clkbuf_leaf", "leaf buffers"), ("clkbuf_", "upper buffers"),
                                                 ("clkload", "dummy loads"), ("delaybuf_", "delay buffers"),
                                                 ("sram_clock_buffer_", "SRAM clock buffers"))
                     if inst.startswith(prefix)), "ICGs" if kind == "ICGs" else "other")
        roles[role][0] += 1
        roles[role][1] += powers[inst][4]
    rows = [[role, count, mw(power_w), share(power_w, table_w)]
            for role, (count, power_w) in sorted(roles.items(), key=lambda item: -item[1][1])]
    table("Clock tree cells by role", ["role", "count", "mW", "share"], rows)
    rows = []
    for corner, arrivals in (("SS", arrivals_slow), ("FF", arrivals_fast)):
        for label, pick in (("all flops", lambda flop: True),
                            ("ungated", lambda flop: domain.get(flop) is None)) + tuple(
                (gate, lambda flop, gate=gate: domain.get(flop) == gate) for gate in sorted(g for g in gated if g)):
            values = [time for flop, time in arrivals.items() if pick(flop)]
            if values:
                rows.append([f"{corner} {label}", len(values), f"{min(values):.1f}", f"{sum(values) / len(values):.1f}",
                             f"{max(values):.1f}", f"{max(values) - min(values):.1f}"])
    table("Clock arrival at the flops",
          ["corner and leaves", "flops", "min ps", "mean ps", "max ps", "spread ps"], rows,
          "Arrivals are the sign-off timer's core_clk sink latencies in func mode.")

    # Date the hold buffers by the stage databases
    hold_cells = sorted(inst for inst, kind in category.items() if kind == "hold buffers")
    stage_of = {}
    if arguments.flow:
        for relative, mode, stage in hold_stages:
            path = os.path.join(arguments.flow, relative)
            database = odb.dbDatabase.create()
            odb.read_db(database, need(path))
            names = {inst.getName() for inst in database.getChip().getBlock().getInsts()
                     if inst.getName().startswith("hold")}
            odb.dbDatabase.destroy(database)
            fresh = [inst for inst in hold_cells if inst in names and inst not in stage_of]
            for inst in fresh:
                stage_of[inst] = (mode, stage)
            print(f"power: read {path}, {len(fresh)} hold buffers first seen")

    # Trace each hold buffer to its endpoint and start
    causes = collections.defaultdict(lambda: [0, 0.0, [], []])
    by_mode = collections.defaultdict(lambda: [0, 0.0])
    by_pin = collections.defaultdict(lambda: [0, 0.0])
    for inst in hold_cells:
        ends = trace(netlist, inst, True)
        starts = trace(netlist, inst, False)
        end_pins = [f"{cell}/{pin}" if cell else pin for cell, pin in ends]
        end_pin = min(end_pins, key=lambda pin: (holds_fast.get(pin, (1e9,))[0], pin)) if end_pins else None
        worst_start = holds_fast.get(end_pin, (None, None))[1]
        start_pins = sorted(f"{cell}/{pin}" if cell else pin for cell, pin in starts)
        start_pin = worst_start if worst_start in start_pins else (start_pins[0] if start_pins else None)

        def unit_of(pin):
            if pin is None:
                return "none"
            if "/" not in pin:
                return "port"
            return re.sub(r"^gen_copy\[\d+\]\.u_reader$", "readers", units.get(pin.rsplit("/", 1)[0], "top"))
        pin_kind = "none"
        if end_pin:
            if "/" not in end_pin:
                pin_kind = "port"
            elif end_pin.rsplit("/", 1)[0] in netlist.macros:
                pin_kind = "SRAM " + re.sub(r"\[\d+\]$", "", end_pin.rsplit("/", 1)[1])
            else:
                pin_kind = end_pin.rsplit("/", 1)[1]
        mode, stage = stage_of.get(inst, ("not dated", "-"))
        power_w = powers[inst][4]
        key = (mode, pin_kind, unit_of(start_pin), unit_of(end_pin))
        causes[key][0] += 1
        causes[key][1] += power_w
        by_mode[(mode, stage)][0] += 1
        by_mode[(mode, stage)][1] += power_w
        by_pin[pin_kind][0] += 1
        by_pin[pin_kind][1] += power_w
        launch = arrivals_fast.get(start_pin.rsplit("/", 1)[0]) if start_pin and "/" in start_pin else None
        capture = arrivals_fast.get(end_pin.rsplit("/", 1)[0]) if end_pin and "/" in end_pin else None
        if launch is not None and capture is not None:
            causes[key][2].append(capture - launch)
        if end_pin in holds_fast:
            causes[key][3].append(holds_fast[end_pin][0])
    hold_w = sum(value[1] for value in by_mode.values())
    rows = [[mode, stage, count, uw(power_w), share(power_w, hold_w)]
            for (mode, stage), (count, power_w) in sorted(by_mode.items(), key=lambda item: (-item[1][1], item[0]))]
    rows.append(["total", "", len(hold_cells), uw(hold_w), "100.0%"])
    table("Hold buffers by mode", ["mode", "stage", "buffers", "uW", "share"], rows,
          "The mode and stage are those of the first stage database that holds the buffer."
          if arguments.flow else "No flow folder was given, so the buffers are not dated.")
    rows = [[pin, count, share(count, len(hold_cells)), uw(power_w), share(power_w, hold_w)]
            for pin, (count, power_w) in sorted(by_pin.items(), key=lambda item: -item[1][1])]
    table("Hold buffers by endpoint pin", ["endpoint pin", "buffers", "of all", "uW", "share"], rows)
    rows = []
    for (mode, pin_kind, launch, capture), (count, power_w, skews, slacks) in sorted(
            causes.items(), key=lambda item: -item[1][1]):
        skew = f"{sum(skews) / len(skews):+.1f}" if skews else "-"
        slack = f"{min(slacks):.1f}" if slacks else "-"
        rows.append([f"{launch} -> {capture}", mode, pin_kind, count, uw(power_w), share(power_w, hold_w),
                     skew, slack])
    table("Hold buffers by launch and capture unit",
          ["launch -> capture", "mode", "pin", "buffers", "uW", "share", "skew ps", "FF slack ps"], rows,
          "Each buffer is traced forward to the endpoint with the least FF hold slack and back to that path's"
          " start.\nSkew is the mean capture less launch clock arrival at FF, positive when the capture clock is"
          " later.")

    # Sum the register groups
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for flop in netlist.sequential:
        if category[flop] != "flops":
            continue
        group = re.sub(r"^(gen_copy|gen_level\d)\[\d+\]", r"\1[*]", flop)
        group = re.sub(r"\[\d+\]", "", re.sub(r"_reg$", "", group))
        groups[group][0] += 1
        groups[group][1] += powers[flop][4]
        qn = activity.get(f"{flop}.QN")
        if qn is not None:
            groups[group][2] += qn[0] / cycle_rate
            groups[group][3] += 1
    flop_w = sum(value[1] for value in groups.values())
    rows = [[group, count, mw(power_w), share(power_w, flop_w), f"{toggles / read:.4f}" if read else "-"]
            for group, (count, power_w, toggles, read) in sorted(groups.items(), key=lambda item: -item[1][1])]
    table("Register groups", ["group", "flops", "mW", "share", "QN toggles/cycle"], rows,
          f"Flop power only, {len(rows)} groups. Toggles per cycle are the mean over the group's flops at "
          f"{cycle_rate / 1e9:.4f} GHz.")
    print()
    print(f"power: done, {name} {total:.3f} mW, {table_mw:.3f} mW in the instance table")


if __name__ == "__main__":
    main()
