# Spare-gate edits on a routed database

import math
import os
import sys

import odb
from openroad import Design, Tech

from netlist import Block, driver, fail, output_net, signal_loads

GATE_LIMIT = 30


class Change:
    """One metal-only change: spare cells rewired, touched nets routed again."""

    def __init__(self, name, source, target):
        self.name = name
        self.target = target
        if os.path.abspath(target).startswith(os.path.abspath("build/flow")):
            fail("never write into build/flow")
        self.tech = Tech()
        self.design = Design(self.tech)

        # Load the database with the slow views
        os.environ.setdefault("SDC", "constraints/func/ocg.sdc")
        self.tcl(f"""
source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {{ read_liberty $lib }}
read_db {source}
""")
        self.block = self.tech.getDB().getChip().getBlock()
        self.query = Block(self.block, self.tcl("set slow_libs").split())
        print(f"eco: {name} loaded {source}, {len(self.block.getInsts())} instances")

        # Estimate the wires for ranking the copies of a net
        # The constraints pick port delays from the parasitics at hand, so they follow the estimate.
        self.tcl("""
source flow/cts/wires.tcl
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $::env(SDC)
""")

        self.cells_before = self.cells()
        self.chains_before = self.query.scan_chains()
        print(f"eco: {len(self.chains_before)} scan chains traced, "
              f"{sum(len(order) - 1 for order in self.chains_before.values())} flops")
        self.spares = self.index_spares()
        print("eco: unused spares " + ", ".join(f"{kind} {len(cells)}" for kind, cells in sorted(self.spares.items())))
        self.used = []
        self.registers = []
        self.touched = set()
        self.tcl("global_route -start_incremental")

    def tcl(self, command):
        return self.design.evalTclString(command)

    def cells(self):
        return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                                 inst.getPlacementStatus())
                for inst in self.block.getInsts()}

    # Spare cells
    def group(self, inst):
        return inst.getName().rsplit("_", 2)[0]

    def tie_net(self, inst):
        tie = self.block.findInst(self.group(inst) + "_tie")
        if tie is None:
            fail(f"{inst.getName()} has no tie cell {self.group(inst)}_tie")
        return output_net(tie)

    def is_unused(self, inst):
        name = inst.getName()
        if not name.startswith("spare_") or name.endswith("_tie"):
            return False
        low = self.tie_net(inst)
        if inst.getMaster().isSequential():
            data = inst.findITerm("D").getNet()
            return data is not None and data.getId() == low.getId()
        output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
        if output is not None and output.getNet() is not None:
            return False
        return all(iterm.getNet() is not None and iterm.getNet().getId() == low.getId()
                   for iterm in inst.getITerms() if iterm.isInputSignal())

    def index_spares(self):
        spares = {}
        for inst in self.block.getInsts():
            if self.is_unused(inst):
                spares.setdefault(inst.getMaster().getName().split("_")[0], []).append(inst)
        return spares

    def take(self, kind, point, function):
        cells = self.spares.get(kind, [])
        if not cells:
            fail(f"no unused {kind} left")
        best = min(cells, key=lambda inst: self.query.distance(inst, point))
        cells.remove(best)
        self.used.append((function, best))
        return best

    def take_pair(self, kind, point, functions):
        """Take two cells of one group, from the nearest group that still has two."""
        by_group = {}
        for inst in self.spares.get(kind, []):
            by_group.setdefault(self.group(inst), []).append(inst)
        groups = [cells for cells in by_group.values() if len(cells) >= 2]
        if not groups:
            fail(f"no group has two unused {kind} left")
        cells = min(groups, key=lambda cells: self.query.distance(cells[0], point))[:2]
        for inst, function in zip(cells, functions):
            self.spares[kind].remove(inst)
            self.used.append((function, inst))
        return cells

    def hold(self, flop, register):
        """Record the RTL register that a spare flop holds, for the equivalence check."""
        self.registers.append((flop.getName(), register))

    # Nets
    def new_net(self, name):
        net = odb.dbNet_create(self.block, name)
        if net is None:
            fail(f"net {name} exists already")
        self.touched.add(name)
        return net

    def wire(self, inst, pins):
        """Connect the gate's pins to nets, freeing them from the tie first."""
        # Lift the spare's do-not-touch mark for the edit and set it again, so
        # that no later repair resizes the gate.
        inst.setDoNotTouch(False)
        for pin, net in pins.items():
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail(f"{inst.getMaster().getName()} has no pin {pin}")
            if iterm.getNet() is not None:
                self.touched.add(iterm.getNet().getName())
                iterm.disconnect()
            iterm.connect(net)
            self.touched.add(net.getName())
        inst.setDoNotTouch(True)

    def move_loads(self, iterms, net):
        for iterm in iterms:
            self.touched.add(iterm.getNet().getName())
            iterm.disconnect()
            iterm.connect(net)
        self.touched.add(net.getName())

    def copies(self, net):
        """Return the net and every net that a buffer tree copies from it."""
        found = [net]
        for iterm in signal_loads(net):
            if iterm.getInst().getMaster().getName().startswith("BUF"):
                found += self.copies(output_net(iterm.getInst()))
        return found

    def root(self, net):
        """Follow buffers back to the net of the gate that makes the signal."""
        while True:
            source = driver(net)
            if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
                return net
            net = next(iterm.getNet() for iterm in source.getInst().getITerms() if iterm.isInputSignal())

    def worst(self, selection):
        slack = self.tcl(f"set paths [find_timing_paths -path_delay max {selection}]\n"
                         "expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : \"none\"}")
        if slack == "none":
            fail(f"no timing path {selection}")
        return float(slack)

    def best_copy(self, net, point):
        """Return the copy with the most slack through its driver, the nearest of any tie."""
        def rank(candidate):
            source = driver(candidate)
            pin = f"{source.getInst().getName()}/{source.getMTerm().getName()}"
            slack = self.worst(f"-through [get_pins {{{pin}}}]")
            return -round(slack / 5.0), self.query.distance(source.getInst(), point)
        return min(self.copies(net), key=rank)

    def nearest_copy(self, net, point):
        return min(self.copies(net), key=lambda copy: self.query.distance(driver(copy).getInst(), point))

    # Finish
    def finish(self):
        """Check the edit, route the touched nets globally and write the database."""
        groups = sorted({self.group(inst) for _, inst in self.used})
        print(f"eco: {self.name} takes {len(self.used)} spare gates from {len(groups)} groups: {' '.join(groups)}")
        if len(self.used) > GATE_LIMIT:
            fail(f"{self.name} takes more than {GATE_LIMIT} spare gates")

        # Check that no cell was added, removed, moved or resized
        now = self.cells()
        if now.keys() != self.cells_before.keys():
            fail(f"the cell count changed from {len(self.cells_before)} to {len(now)}")
        changed = [name for name, cell in now.items() if cell != self.cells_before[name]]
        if changed:
            fail(f"{len(changed)} cells moved or resized, {changed[0]} first")
        print(f"eco: {len(now)} cells, none added, removed, moved or resized")

        # Check that every chain keeps its flops, order and polarity
        for port, order in self.query.scan_chains().items():
            before = self.chains_before.get(port, [])
            if order != before:
                step = next((index for index, pair in enumerate(order) if index >= len(before) or pair != before[index]),
                            len(order))
                was = before[step] if step < len(before) else "the end"
                found = order[step] if step < len(order) else "the end"
                fail(f"chain {port} changed at step {step}: {was} before, {found} now")
        print(f"eco: {len(self.chains_before)} scan chains unchanged")

        # Take the wires off the touched nets and route them globally
        for name in sorted(self.touched):
            net = self.block.findNet(name)
            if net is not None and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        self.tcl("global_route -end_incremental")
        print(f"eco: {len(self.touched)} touched nets routed globally")

        # Write the database and the lists beside it
        stem = os.path.splitext(self.target)[0]
        with open(stem + ".gates", "w") as handle:
            for function, inst in self.used:
                x, y = self.query.center(inst)
                handle.write(f"{inst.getName()} {inst.getMaster().getName()} {self.group(inst)} "
                             f"{x:.2f} {y:.2f} {function}\n")
        with open(stem + ".nets", "w") as handle:
            handle.write("\n".join(sorted(self.touched)) + "\n")
        with open(stem + ".registers", "w") as handle:
            handle.write("".join(f"{flop} {register}\n" for flop, register in self.registers))
        for function, inst in self.used:
            x, y = self.query.center(inst)
            print(f"eco: {function:26s} {inst.getName():26s} {inst.getMaster().getName():22s} ({x:6.1f}, {y:5.1f})")
        self.tcl(f"write_db {self.target}")
        print(f"eco: wrote {self.target}")


def midpoint(*points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])
