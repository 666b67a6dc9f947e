# Revision B change 2, wrap flag

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import signals  # noqa: E402
from edit import Change, midpoint  # noqa: E402
from netlist import WIDTH, driver, fail, output_net, signal_loads  # noqa: E402

source, target = sys.argv[1:3]
change = Change("change 2", source, target)
query = change.query
logic = query.logic


def literal(signature, title, point):
    """Return a net that carries the signature, inverting its complement with a spare if needed."""
    net, opposite = query.find(signature, near=point)
    if net is None:
        fail(f"no net carries {title}")
    net = change.root(net)
    if not opposite:
        return change.best_copy(net, point)
    wanted = change.new_net(f"eco2_{title.replace(' ', '_')}")
    gate = change.take("INVx1", point, title)
    change.wire(gate, {"A": change.best_copy(net, point), "Y": wanted})
    return wanted


def nand(left, right, titles, point):
    """Return a net that carries !(left & right), from a spare NAND2 unless one exists."""
    title = f"{titles[0]} nand {titles[1]}"
    net, opposite = query.find(signals.inverse(left & right), near=point)
    if net is not None and not opposite:
        return change.best_copy(change.root(net), point)
    result = change.new_net(f"eco2_{title.replace(' ', '_')}")
    gate = change.take("NAND2x1", point, title)
    change.wire(gate, {"A": literal(left, titles[0], point), "B": literal(right, titles[1], point), "Y": result})
    return result


# Take the record valid of change 1 where it is in
# Change 1 moves every functional load of the keep-valid flop onto its own spare gate.
valid_inverted = query.inverted("u_slot_assigner.k_valid")
valid_loads = [iterm for iterm, _ in query.functional_loads(valid_inverted)]
if valid_loads and all(iterm.getInst().getName().startswith("spare_") for iterm in valid_loads):
    if len(valid_loads) != 1:
        fail("the keep-valid flop drives more than one spare gate")
    valid = logic.value(output_net(valid_loads[0].getInst()))
    print("eco: change 1 is in, so the record valid is its keep")
else:
    valid = query.state("u_slot_assigner.k_valid")
    print("eco: change 1 is not in, so the record valid is the keep-valid flop")

# Find the nets of the wrap by function
end_flop = query.register("u_slot_assigner.k_end")
end_inverted = query.inverted("u_slot_assigner.k_end")
counter_point = midpoint(*[query.center(query.register(f"u_slot_assigner.counter[{bit}]")) for bit in (18, 19)])
fire = literal(valid & signals.record_ready(query), "fire", counter_point)
slot_top = literal(signals.slot(query, 19), "slot 19", counter_point)
slot_plus_top = literal(signals.slot(query, 19, plus=True), "slot plus 19", counter_point)
status_point = query.center(query.register("u_config.oversize_flag"))
clear = literal(signals.status_read(query), "status read", status_point)
reset = literal(signals.reset(query), "reset", status_point)

# Find the read-back bit 1 where it is made
# Every reader of the bit, inverted copies included, hangs off that net. Synthesis
# may make the bit in either polarity.
read_value = signals.read_value(query, 1)
same, opposite = logic.nets(read_value)
cluster = {net.getId() for net in same + opposite}
made = [net for net in same + opposite
        if not any(iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getId() in cluster
                   for iterm in driver(net).getInst().getITerms())]
if len(made) != 1:
    fail(f"read-back bit 1 is made on {len(made)} nets")
read_value_net = made[0]
read_inverted = read_value_net.getId() not in {net.getId() for net in same}
read_point = query.center(driver(read_value_net).getInst())
print(f"eco: read-back bit 1 is made {'inverted ' if read_inverted else ''}on {read_value_net.getName()} "
      f"with {len(signal_loads(read_value_net))} loads")

# Detect the wrap next to the counter
wrap_point = midpoint(counter_point, query.center(end_flop))
fire_kept = change.new_net("eco2_fire_kept_n")
gate = change.take("NAND2x1", wrap_point, "fire and not end, inverted")
change.wire(gate, {"A": fire, "B": end_inverted, "Y": fire_kept})

wrap_low = change.new_net("eco2_wrap_low")
gate = change.take("NOR2x1", wrap_point, "and slot plus bit 19 low")
change.wire(gate, {"A": fire_kept, "B": slot_plus_top, "Y": wrap_low})

# Hold the flag in a spare flop
flop = change.take("SDFHx1", wrap_point, "wrap flag register")
change.hold(flop, "u_config.wrap_flag")
flag_inverted = flop.findITerm("QN").getNet()
change.touched.add(flag_inverted.getName())

# Keep the flag beside the status read's driver
# That net arrives late, and long branches on it slowed the read-back queue by
# 47 ps in the routed trial, so only this gate joins it.
kept = change.new_net("eco2_flag_kept")
gate = change.take("NOR2x1", query.center(driver(clear).getInst()), "flag kept")
change.wire(gate, {"A": flag_inverted, "B": clear, "Y": kept})

next_inverted = change.new_net("eco2_flag_next_n")
gate = change.take("AOI21x1", query.center(flop), "set or kept, inverted")
change.wire(gate, {"A1": wrap_low, "A2": slot_top, "B": kept, "Y": next_inverted})

flag_data = change.new_net("eco2_flag_d")
gate = change.take("NOR2x1", query.center(flop), "reset")
change.wire(gate, {"A": next_inverted, "B": reset, "Y": flag_data})
change.wire(flop, {"D": flag_data})

# Decode ADDRESS_STATUS for the read-back
address = signals.address(query)
low_pair = nand(address[0], address[1], ("address 0", "address 1"), read_point)
high_pair = nand(address[2], signals.inverse(address[3]), ("address 2", "not address 3"), read_point)
status_address = change.new_net("eco2_status_address")
gate = change.take("NOR2x1", read_point, "status address")
change.wire(gate, {"A": low_pair, "B": high_pair, "Y": status_address})

# Enter the flag into read-back bit 1 of STATUS
flag = change.new_net("eco2_flag")
gate = change.take("INVx1", read_point, "flag true")
change.wire(gate, {"A": flag_inverted, "Y": flag})

read_loads = signal_loads(read_value_net)
read_with_flag = change.new_net("eco2_read_value_1")
if read_inverted:
    # Invert the made bit on a spare of its own, whose input stays on the old net
    read_true = change.new_net("eco2_read_value_1_true")
    inverter = change.take("INVx1", read_point, "read-back bit 1 true")
    change.wire(inverter, {"A": read_value_net, "Y": read_true})
    gate = change.take("AOI21x1", read_point, "read-back bit 1, inverted")
    change.move_loads(read_loads, read_with_flag)
    change.wire(gate, {"A1": flag, "A2": status_address, "B": read_true, "Y": read_with_flag})
else:
    gate = change.take("AO22x1", read_point, "read-back bit 1")
    change.move_loads(read_loads, read_with_flag)
    change.wire(gate, {"A1": flag, "A2": status_address, "B1": read_value_net, "B2": read_value_net,
                       "Y": read_with_flag})

# Check the new logic against the RTL by simulation
logic.refresh()
wrap_flag = signals.inverse(logic.value(flag_inverted))
slot_wrap = (valid & signals.record_ready(query) & signals.inverse(query.state("u_slot_assigner.k_end"))
             & signals.slot(query, 19) & signals.inverse(signals.slot(query, 19, plus=True)))
status_read = signals.status_read(query)
checks = [
    ("wrap flag D", logic.value(flag_data),
     signals.inverse(signals.reset(query)) & (slot_wrap | (wrap_flag & signals.inverse(status_read)))),
    ("read-back bit 1", logic.value(read_with_flag) if not read_inverted
     else signals.inverse(logic.value(read_with_flag)), read_value | (wrap_flag & signals.decode(query, 7))),
]
for title, found, expected in checks:
    if found != expected:
        fail(f"the {title} logic differs from the RTL")
    print(f"eco: {title} matches the RTL on {WIDTH} random patterns")
own = {gate.getName()} | ({inverter.getName()} if read_inverted else set())
stale = [iterm for iterm in signal_loads(read_value_net) if iterm.getInst().getName() not in own]
if stale:
    fail(f"{len(stale)} loads still read revision A's read-back bit 1")

change.finish()
