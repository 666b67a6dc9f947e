# Floorplan settings of the low-power derivative

source base/compact/flow/settings/floorplan.tcl

# Outline
# The derivative keeps the compact core of 189.216 x 110.160 um, which the compact
# settings hold fixed.

# Planned utilization of the derivative's netlist on that core
set core_utilization 0.575

# Ranges of the plan check
set plan_start_utilization {0.56 0.59}
set plan_placed_utilization {0.58 0.66}
