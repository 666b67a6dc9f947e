# Synthesis timing of ocg, derivative on 256x32 memories
#
# Revision A's script, read with the macro's view and the derivative's
# functional constraints.

set handle [open base/flow/synth/timing.tcl]
set script [read $handle]
close $handle
eval [string map {fakeram_256x64 fakeram7_256x32 constraints/func/ocg.sdc ram32/constraints/func/ocg.sdc} $script]
