# Floorplan settings, 1.25 GHz speed grade

source base/flow/settings/floorplan.tcl

# Outline
# The chip keeps one slot for the full instance, so the speed grade has revision
# A's core of 223.776 x 110.160 um and die of 228.096 x 114.480 um, which revision
# A's settings hold fixed. Its first netlist filled that core at 50.9%.
set core_utilization 0.509
