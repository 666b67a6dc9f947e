# Flat timing of the hand-off netlist, parasitics and constraints at one corner

source flow/settings/common.tcl
source flow/settings/cts.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)

# Read the kit views and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_verilog $views/ocg.v
link_design ocg

# Read the parasitics and the functional constraints of the views
read_spef $::env(SPEF)
read_sdc $views/ocg_func.sdc

# Fail on a setup or hold miss
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set line [format "%s func setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d endpoints" $corner $setup \
    [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min] [sta::endpoint_count]]
puts "views: flat $line"
set handle [open $::env(OUTPUT) w]
puts $handle $line
close $handle
if {$setup < 0 || $hold < 0} {
    error "views: the hand-off netlist misses timing at $corner with its own parasitics and constraints"
}
