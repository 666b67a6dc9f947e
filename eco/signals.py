# RTL signals as signatures of register bits

from netlist import MASK, at_least, equal, mux, seed


def inverse(value):
    return ~value & MASK


def port(name):
    return seed("port " + name)


def reset(query):
    """ocg_sync: the reset bypasses the synchronizer in scan mode."""
    return mux(port("scan_mode"), inverse(port("rst_n")), inverse(query.state("u_sync.stage2")))


def head_valid(query):
    count = query.word("u_slot_assigner.free_count", 0, 2)
    return inverse(count[1] & inverse(count[0]))


def record_ready(query):
    """ocg_east_if: space in the skid entry and no read-back packet due."""
    count = query.word("u_config.queue_count", 0, 3)
    target = [query.state(f"u_config.queue_data[{36 + bit}]") for bit in range(3)]
    ended = query.word("u_east_if.ended", 0, 3)
    packet_due = (count[0] | count[1] | count[2]) & equal(target, ended)
    return inverse(query.state("u_east_if.skid_valid")) & inverse(packet_due)


def pop(query, valid):
    return head_valid(query) & (inverse(valid) | record_ready(query))


def in_z_range(query):
    key = [query.state(f"u_slot_assigner.entry0[{22 + bit}]") for bit in range(8)]
    z_range = query.word("u_config.z_active", 0, 16)
    head_end = query.state("u_slot_assigner.entry0[59]")
    return head_end | (at_least(key, z_range[:8]) & at_least(z_range[8:], key))


def slot(query, bit, plus=False):
    """The slot and its successor, from the slot-base load or the counter."""
    load = query.state("u_slot_assigner.k_load")
    base = "k_base_plus" if plus else "k_base"
    counter = "counter_plus" if plus else "counter"
    return mux(load, query.state(f"u_slot_assigner.{base}[{bit}]"),
               query.state(f"u_slot_assigner.{counter}[{bit}]"))


def address(query):
    return [query.state(f"u_west_if.entry0[{32 + bit}]") for bit in range(4)]


def decode(query, value):
    result = MASK
    for bit, line in enumerate(address(query)):
        result &= line if (value >> bit) & 1 else inverse(line)
    return result


def status_read(query):
    """ocg_config: an accepted read of ADDRESS_STATUS."""
    count = query.word("u_west_if.count", 0, 2)
    packet_valid = (count[0] | count[1]) & query.state("u_west_if.entry0[67]")
    is_read = query.state("u_west_if.entry0[63]")
    queue = query.word("u_config.queue_count", 0, 3)
    queue_full = queue[2] & inverse(queue[1]) & inverse(queue[0])
    return packet_valid & is_read & inverse(queue_full) & decode(query, 7)


def read_value(query, bit):
    """ocg_config: one bit of the addressed register in revision A."""
    registers = ["enable_register", "field_min_register", "field_max_register", "core_min_register",
                 "core_max_register", "z_written", "base_register"]
    result = 0
    for value, name in enumerate(registers):
        result |= decode(query, value) & query.state(f"u_config.{name}[{bit}]")
    return result
