# Power estimate on the workload, derivative on 256x32 memories
#
# Revision A's script, reading and counting the derivative's macro.

set handle [open base/flow/check/power_estimate.tcl]
set script [read $handle]
close $handle
eval [string map {fakeram_256x64 fakeram7_256x32} $script]
