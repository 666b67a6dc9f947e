# Settings shared by every stage, derivative on 256x32 memories

source base/flow/settings/common.tcl

# The macro
# Each SRAM copy is two fakeram7_256x32 in place of one fakeram_256x64, whose
# views are otherwise equal but for width and area.
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef]
set slow_libs [string map {fakeram_256x64 fakeram7_256x32} $slow_libs]
