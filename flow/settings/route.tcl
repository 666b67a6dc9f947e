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
