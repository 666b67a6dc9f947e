# Floorplan settings, floorplan 2 of the 256x32-memory derivative

source base/ram32/flow/settings/floorplan.tcl

# Flip the south row vertically
# The macro's read outputs lie in the lowest 16.4 um of its pin edge, so the
# south row stands upside down to face them to the band, with its address,
# enables and clock towards the die edge.
set macro_halves_south {u_ram_low R180 u_ram_high MX}
set read_pin_reach 17.0

# Pins
# The pins keep floorplan 1's order. Each chain's scan pins stand over the strip
# of its flops in trial 14's placement, and the clock, reset and scan control
# pins 7.6 um west of floorplan 1's, so that scan_in[3], after scan_en, stays
# over chain 3's strip.
