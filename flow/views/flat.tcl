# Flat timing of the hand-off netlist, parasitics and constraints

source flow/settings/common.tcl
source flow/settings/cts.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)

# Read the kit views and the netlist
# The sequential views come from the copies that the loader wrote for the timing
# view, without the clock gate condition that leaves shift mode untimed.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [set ${corner}_libs] {
    if {[string match *_SEQ_* $lib]} {
        set lib $::env(FLOW)/eco/lib/[file tail $lib]
    }
    read_liberty $lib
}
read_verilog $views/ocg.v
link_design ocg

# Read the parasitics and the mode's constraints of the views
read_spef $::env(SPEF)
read_sdc $views/ocg_$mode.sdc

# Fail on a setup or hold miss
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set line [format "%s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d endpoints" $mode $corner $setup \
    [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min] [sta::endpoint_count]]
puts "views: flat $line"
set handle [open $::env(OUTPUT) w]
puts $handle $line
close $handle
if {$setup < 0 || $hold < 0} {
    error "views: the hand-off netlist misses timing in mode $mode at $corner with its own parasitics and constraints"
}
