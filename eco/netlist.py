# Netlist queries for the revision B changes

import gzip
import hashlib
import math
import random
import re
import sys

import odb

WIDTH = 8192
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"eco: {message}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_functions(paths):
    """Map each cell to its output pins and their Liberty functions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions


def compile_function(text, inputs):
    """Turn a Liberty function into a Python function of one dict, or None for state."""
    names = set(re.findall(r"[A-Za-z_][A-Za-z_0-9]*", text))
    if not names <= set(inputs):
        return None
    expression = re.sub(r"[A-Za-z_][A-Za-z_0-9]*", lambda m: f"v['{m.group(0)}']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


BLOCK = 512
BIASES = (-5, -2, 1, 2, 5)


def seed(name):
    """Return the fixed pattern of a source, drawn from its name.

    Each block of the pattern takes its own bias, from mostly ones to mostly
    zeros, so that a term of many literals is still met.
    """
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    value = 0
    for block in range(WIDTH // BLOCK):
        depth = generator.choice(BIASES)
        word = generator.getrandbits(BLOCK)
        for _ in range(abs(depth) - 1):
            word = word & generator.getrandbits(BLOCK) if depth < 0 else word | generator.getrandbits(BLOCK)
        value |= word << (block * BLOCK)
    return value


class Logic:
    """Random-pattern signatures of every net, with flops, macros and ports as sources.

    Each source takes a fixed pattern made from its name, so a net's signature can
    be compared between sessions and between databases.
    """

    def __init__(self, block, liberty_files):
        self.block = block
        self.functions = read_functions(liberty_files)
        self.compiled = {}
        self.values = {}

    def refresh(self):
        self.values = {}

    def output_function(self, iterm):
        master = iterm.getInst().getMaster()
        key = (master.getName(), iterm.getMTerm().getName())
        if key not in self.compiled:
            text = self.functions.get(key[0], {}).get(key[1])
            inputs = [mterm.getName() for mterm in master.getMTerms() if mterm.getIoType() == "INPUT"]
            self.compiled[key] = compile_function(text, inputs) if text else None
        return self.compiled[key]

    def value(self, net):
        """Return the signature of a net."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getId() in self.values:
                stack.pop()
                continue
            driver = next((iterm for iterm in current.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                ports = [bterm.getName() for bterm in current.getBTerms()]
                self.values[current.getId()] = seed("port " + (ports[0] if ports else current.getName()))
                stack.pop()
                continue
            function = self.output_function(driver)
            name = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
            if function is None:
                self.values[current.getId()] = seed("state " + name)
                stack.pop()
                continue
            pending = []
            inputs = {}
            for iterm in driver.getInst().getITerms():
                if iterm.isInputSignal():
                    source = iterm.getNet()
                    if source is None:
                        inputs[iterm.getMTerm().getName()] = 0
                    elif source.getId() in self.values:
                        inputs[iterm.getMTerm().getName()] = self.values[source.getId()]
                    else:
                        pending.append(source)
            if pending:
                if len(stack) > 100000:
                    fail(f"combinational loop through {name}")
                stack.extend(pending)
                continue
            self.values[current.getId()] = function(inputs)
            stack.pop()
        return self.values[net.getId()]

    def nets(self, signature, candidates=None):
        """Return the nets that carry a signature, true and inverted."""
        candidates = candidates if candidates is not None else self.block.getNets()
        inverted = ~signature & MASK
        same, opposite = [], []
        for net in candidates:
            if net.isSpecial():
                continue
            found = self.value(net)
            if found == signature:
                same.append(net)
            elif found == inverted:
                opposite.append(net)
        return same, opposite


class Block:
    """Register, net and spare-cell queries on one database."""

    def __init__(self, block, liberty_files):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.logic = Logic(block, liberty_files)

    def instance(self, name):
        inst = self.block.findInst(name)
        if inst is None:
            fail(f"no instance {name}")
        return inst

    def register(self, name):
        """Return the flop of an RTL register bit."""
        return self.instance(escaped(name) + "_reg")

    def inverted(self, name):
        """Return the QN net of an RTL register bit."""
        return self.register(name).findITerm("QN").getNet()

    def state(self, name):
        """Return the signature of an RTL register bit."""
        return ~self.logic.value(self.inverted(name)) & MASK

    def word(self, name, low, high):
        return [self.state(f"{name}[{bit}]") for bit in range(low, high)]

    def center(self, inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu

    def distance(self, inst, point):
        x, y = self.center(inst)
        return math.hypot(x - point[0], y - point[1])

    # Scan paths
    def repeater(self, inst):
        """Return False for a buffer, True for an inverter and None for any other cell."""
        master = inst.getMaster()
        inputs = [mterm.getName() for mterm in master.getMTerms()
                  if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"]
        outputs = [mterm.getName() for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        text = self.logic.functions.get(master.getName(), {}).get(outputs[0], "").replace(" ", "")
        text = text[1:-1] if text.startswith("(") and text.endswith(")") else text
        if text == inputs[0]:
            return False
        if text == "!" + inputs[0]:
            return True
        return None

    def scan_targets(self, net):
        """Return the scan inputs and scan-out ports reached from a net through repeaters, with the inversion."""
        found = []
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append((bterm.getName(), inverted))
            for iterm in signal_loads(current):
                if iterm.getMTerm().getName() == "SI":
                    found.append((iterm, inverted))
                    continue
                kind = self.repeater(iterm.getInst())
                after = output_net(iterm.getInst()) if kind is not None else None
                if after is not None:
                    stack.append((after, inverted != kind))
        return found

    def scan_chains(self):
        """Trace every chain from its scan_in port as (flop, inverted before it) pairs."""
        chains = {}
        limit = len(self.block.getInsts())
        for port in sorted(self.block.getBTerms(), key=lambda bterm: bterm.getName()):
            if not port.getName().startswith("scan_in"):
                continue
            order = []
            net = port.getNet()
            while True:
                targets = self.scan_targets(net)
                last = order[-1][0] if order else port.getName()
                if len(targets) != 1:
                    fail(f"{port.getName()}: {len(targets)} scan inputs follow {last}")
                target, inverted = targets[0]
                if isinstance(target, str):
                    order.append((target, inverted))
                    break
                order.append((target.getInst().getName(), inverted))
                if len(order) > limit:
                    fail(f"{port.getName()}: the chain loops at {last}")
                net = output_net(target.getInst())
            chains[port.getName()] = order
        return chains

    def functional_loads(self, net):
        """Return the loads of a net that are off its scan path, each with the inversion from the net.

        A repeater that leads to a scan input stays on the net, and the functional
        loads behind it take its place in the list.
        """
        loads = []
        for iterm in signal_loads(net):
            if iterm.getMTerm().getName() == "SI":
                continue
            kind = self.repeater(iterm.getInst())
            after = output_net(iterm.getInst()) if kind is not None else None
            if after is not None and self.scan_targets(after):
                loads += [(load, inverted != kind) for load, inverted in self.functional_loads(after)]
            else:
                loads.append((iterm, False))
        return loads

    def find(self, signature, near=None):
        """Return a net that carries the signature, and whether it is inverted."""
        same, opposite = self.logic.nets(signature)
        found = [(net, False) for net in same] + [(net, True) for net in opposite]
        found = [(net, flag) for net, flag in found if driver(net) is not None]
        if not found:
            return None, None
        if near is not None:
            found.sort(key=lambda item: (item[1], self.distance(driver(item[0]).getInst(), near)))
        return found[0]


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def signal_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def equal(left, right):
    """Return the signature of left == right for two lists of bits."""
    result = MASK
    for a, b in zip(left, right):
        result &= ~(a ^ b) & MASK
    return result


def at_least(left, right):
    """Return the signature of left >= right, bits from the least significant."""
    result = MASK
    for a, b in zip(left, right):
        greater = a & ~b & MASK
        same = ~(a ^ b) & MASK
        result = greater | (same & result)
    return result


def mux(select, when_one, when_zero):
    return (select & when_one) | (~select & when_zero & MASK)
