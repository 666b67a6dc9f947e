# Floorplan settings, floorplan 2 of the 256x32-memory derivative

source base/ram32/flow/settings/floorplan.tcl

# Flip the south row vertically
# The macro's read outputs lie in the lowest 16.4 um of its pin edge, so the
# south row stands upside down to face them to the band, with its address,
# enables and clock towards the die edge.
set macro_halves_south {u_ram_low R180 u_ram_high MX}
set read_pin_reach 17.0
