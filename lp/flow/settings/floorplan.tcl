# Floorplan settings of the low-power derivative

source base/compact/flow/settings/floorplan.tcl

# Outline
# The derivative keeps the compact core of 189.216 x 110.160 um. The outline script
# sizes the core from utilization, and the smaller netlist would shrink it, so both
# sides are held at the compact core whenever the script sets them.
set core_fixed_width 189.216
set core_fixed_height 110.160
trace add variable ::core_width write {apply {{args} {set ::core_width $::core_fixed_width}}}
trace add variable ::core_height write {apply {{args} {set ::core_height $::core_fixed_height}}}

# Planned utilization of the derivative's netlist on that core
set core_utilization 0.575

# Ranges of the plan check
set plan_start_utilization {0.56 0.59}
set plan_placed_utilization {0.58 0.66}
