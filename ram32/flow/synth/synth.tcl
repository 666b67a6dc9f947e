# Synthesis of ocg, derivative on 256x32 memories
#
# Revision A's script, read with the macro's name changed: its views, its keep
# attribute and its line in the area count name fakeram7_256x32.

set handle [open base/flow/synth/synth.tcl]
set script [read $handle]
close $handle
eval [string map {fakeram_256x64 fakeram7_256x32 fakeram_ fakeram7_} $script]
