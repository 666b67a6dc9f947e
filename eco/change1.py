# Revision B change 1, z-range clip

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import signals  # noqa: E402
from edit import Change, midpoint  # noqa: E402
from netlist import WIDTH, driver, fail, mux, signal_loads  # noqa: E402

source, target = sys.argv[1:3]
change = Change("change 1", source, target)
query = change.query
block = change.block
if any(iterm.getInst().getName().startswith("spare_")
       for iterm, _ in query.functional_loads(query.inverted("u_slot_assigner.k_valid"))):
    fail("change 1 is in this database already")

# Find the RTL signals
key = [query.register(f"u_slot_assigner.entry0[{22 + bit}]") for bit in range(8)]
key_inverted = [query.inverted(f"u_slot_assigner.entry0[{22 + bit}]") for bit in range(8)]
z_minimum_inverted = [query.inverted(f"u_config.z_active[{bit}]") for bit in range(8)]
z_maximum_inverted = [query.inverted(f"u_config.z_active[{8 + bit}]") for bit in range(8)]
end_flop = query.register("u_slot_assigner.entry0[59]")
end_inverted = query.inverted("u_slot_assigner.entry0[59]")
valid_flop = query.register("u_slot_assigner.k_valid")
valid_inverted = query.inverted("u_slot_assigner.k_valid")
first_flop = query.register("u_slot_assigner.tile_first")
first_inverted = query.inverted("u_slot_assigner.tile_first")

# Find the true key bits and the keep-stage load enable by function
key_true = []
for bit in range(8):
    net, inverted = query.find(query.state(f"u_slot_assigner.entry0[{22 + bit}]"), near=query.center(key[bit]))
    key_true.append(change.root(net) if net is not None and not inverted else None)

valid = query.state("u_slot_assigner.k_valid")
pop_signature = signals.pop(query, valid)
load_enable, inverted = query.find(pop_signature, near=query.center(valid_flop))
if load_enable is None or inverted:
    fail("no net carries the keep-stage load enable (pop) in true form")
load_enable = change.root(load_enable)
print(f"eco: keep-stage load enable is {load_enable.getName()}, {len(change.copies(load_enable))} buffered copies")

# Take every functional load of the keep-valid flop, leaving its scan path alone
# The shift-mode hold repair puts buffers between a QN net and the next SI, so a
# buffer that leads to a scan input stays on the flop, and only the functional
# loads behind it move.
valid_loads = query.functional_loads(valid_inverted)
behind = sum(1 for iterm, _ in valid_loads if iterm.getNet().getId() != valid_inverted.getId())
print(f"eco: keep-valid flop has {len(valid_loads)} functional loads, {behind} of them behind its scan path")

# Build the two comparator chains, both stages of a bit in one group
# The minimum chain gives z >= min from a carry in of one, the maximum chain
# z > max from the tie-low net. Both take the bit from one copy of the key, so
# the key nets, which the core compare also reads, carry one extra branch.
key_point = midpoint(*[query.center(flop) for flop in key])
chains = {"minimum": None, "maximum": None}
chain_point = key_point
one = None
for bit in range(8):
    pair = change.take_pair("MAJx2", midpoint(chain_point, query.center(key[bit])),
                            [f"z >= min carry {bit + 1}", f"z > max carry {bit + 1}"])

    # Invert the bit with a spare where synthesis left no true copy
    if key_true[bit] is None:
        key_copy = change.new_net(f"eco1_key_{22 + bit}")
        gate = change.take("INVx1", query.center(pair[0]), f"key bit {22 + bit}")
        change.wire(gate, {"A": change.best_copy(key_inverted[bit], query.center(gate)), "Y": key_copy})
    else:
        key_copy = change.best_copy(key_true[bit], query.center(pair[0]))
    if one is None:
        one = change.new_net("eco1_one")
        gate = change.take("INVx1", query.center(pair[0]), "carry in of one")
        change.wire(gate, {"A": change.tie_net(gate), "Y": one})

    for chain, cell in zip(("minimum", "maximum"), pair):
        if chain == "minimum":
            operand, carry_in = z_minimum_inverted[bit], chains[chain] or one
        else:
            operand, carry_in = z_maximum_inverted[bit], chains[chain] or change.tie_net(cell)
        carry_out = change.new_net(f"eco1_{chain}_carry_{bit + 1}")
        change.wire(cell, {"A": key_copy, "B": change.best_copy(operand, query.center(cell)),
                           "C": carry_in, "Y": carry_out})
        chains[chain] = carry_out
    chain_point = query.center(pair[0])

# Combine the carries and let the end entry through
at_most_max = change.new_net("eco1_z_at_most_max")
gate = change.take("INVx1", chain_point, "z <= max")
change.wire(gate, {"A": chains["maximum"], "Y": at_most_max})

outside = change.new_net("eco1_z_outside")
gate = change.take("NAND2x1", chain_point, "z outside")
change.wire(gate, {"A": chains["minimum"], "B": at_most_max, "Y": outside})

in_range_next = change.new_net("eco1_in_range_next")
gate = change.take("NAND2x1", midpoint(query.center(gate), query.center(end_flop)), "in range")
change.wire(gate, {"A": end_inverted, "B": outside, "Y": in_range_next})

# Hold the in-range bit beside the keep-valid flop
flop = change.take("SDFHx1", midpoint(query.center(gate), query.center(valid_flop)), "in-range register")
change.hold(flop, "u_slot_assigner.k_in_z_range")
in_range_inverted = flop.findITerm("QN").getNet()
if in_range_inverted is None:
    in_range_inverted = change.new_net("eco1_in_range_n")
    flop.findITerm("QN").connect(in_range_inverted)
change.touched.add(in_range_inverted.getName())

hold = change.new_net("eco1_in_range_hold")
gate = change.take("NOR2x1", query.center(flop), "hold term")
enable_copy = change.best_copy(load_enable, query.center(flop))
change.wire(gate, {"A": in_range_inverted, "B": enable_copy, "Y": hold})

in_range_data = change.new_net("eco1_in_range_d")
gate = change.take("AO22x1", query.center(flop), "hold mux")
change.wire(gate, {"A1": enable_copy, "A2": in_range_next, "B1": hold, "B2": hold, "Y": in_range_data})
change.wire(flop, {"D": in_range_data})

# Gate the keep-valid flop into keep for every reader of it
keep = change.new_net("eco1_keep")
gate = change.take("NOR2x1", midpoint(query.center(flop), query.center(valid_flop)), "keep")
change.wire(gate, {"A": valid_inverted, "B": in_range_inverted, "Y": keep})

keep_inverted = change.new_net("eco1_keep_n")
gate = change.take("INVx1", query.center(gate), "keep inverted")
change.wire(gate, {"A": keep, "Y": keep_inverted})
change.move_loads([iterm for iterm, inverted in valid_loads if not inverted], keep_inverted)
change.move_loads([iterm for iterm, inverted in valid_loads if inverted], keep)

# Clear the first-record flag only on records that are sent
# D | (tile_first & !in_range_next) is exact, because an end entry is never
# clipped and reset still sets the flag through D.
first_hold = change.new_net("eco1_first_hold")
gate = change.take("NOR2x1", query.center(first_flop), "first-record hold")
change.wire(gate, {"A": first_inverted, "B": in_range_next, "Y": first_hold})

first_pin = first_flop.findITerm("D")
first_next = first_pin.getNet()
first_data = change.new_net("eco1_first_data")
gate = change.take("AO22x1", query.center(first_flop), "first-record data")
change.wire(gate, {"A1": first_next, "A2": first_next, "B1": first_hold, "B2": first_hold, "Y": first_data})
change.move_loads([first_pin], first_data)

# Check the new logic against the RTL by simulation
logic = query.logic
logic.refresh()
in_z_range = signals.in_z_range(query)
k_in_z_range = signals.inverse(logic.value(in_range_inverted))
keep_signature = valid & k_in_z_range
pop_signature = signals.pop(query, keep_signature)
checks = [
    ("in range", logic.value(in_range_next), in_z_range),
    ("keep", logic.value(keep), keep_signature),
    ("in-range register D", logic.value(in_range_data), mux(pop_signature, in_z_range, k_in_z_range)),
    ("keep-stage load enable", logic.value(enable_copy), pop_signature),
    ("first-record D", logic.value(first_data),
     logic.value(first_next) | (query.state("u_slot_assigner.tile_first") & signals.inverse(in_z_range))),
]
for title, found, expected in checks:
    if found != expected:
        fail(f"the {title} logic differs from the RTL")
    print(f"eco: {title} matches the RTL on {WIDTH} random patterns")
remaining = [iterm for iterm, _ in query.functional_loads(valid_inverted)]
if len(remaining) != 1 or driver(keep).getInst().getName() != remaining[0].getInst().getName():
    fail("the keep-valid flop still drives functional loads other than keep")

change.finish()
