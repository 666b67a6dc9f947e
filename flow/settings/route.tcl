# Routing settings

# Global routing
# The kit's own adjustment, which routed the placed database with no overflow.
set route_layer_adjustment 0.25
set route_congestion_iterations 50

# Repair at global route
set route_setup_margin 0
set route_hold_margin 5

# Antennas
set antenna_iterations 3

# Detailed routing
set route_end_iteration 64

# Vias onto M1 pins
# Every VIA12 must land with its M1 enclosure inside the cell's pin, so that a
# metal-only revision can rip up and add vias without changing M1. Stock access
# let the enclosure stick out of the pin, and a routed trial of revision B then
# showed 129 M1 differences in the base-layer XOR.
set via_in_pin_layer M1
