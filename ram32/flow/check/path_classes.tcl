# Worst path of each path class, derivative on 256x32 memories
#
# Revision A's class list on the derivative's macro, with the loader's write
# bus into the macro pins as a class of its own.

set handle [open base/flow/check/path_classes.tcl]
set script [read $handle]
close $handle
set write_bus {[list "write bus" [flops {u_loader.*}] [get_pins -quiet {gen_copy*.u_sram.u_ram_*/wd_in* gen_copy*.u_sram.u_ram_*/addr_in* gen_copy*.u_sram.u_ram_*/we_in gen_copy*.u_sram.u_ram_*/ce_in}]] \
    [list "any" {} {}] \
}
eval [string map [list fakeram_256x64 fakeram7_256x32 {gen_copy*.u_sram.u_ram]} {gen_copy*.u_sram.u_ram_*]} \
    "\[list \"any\" {} {}\] \\\n" $write_bus] $script]
