# Timing view of a final database at one corner

source flow/settings/eco.tcl
set corner $::env(CORNER)
set corners [list $corner]
set stage_input $::env(FINAL)/ocg.odb
set spef $::env(SPEF)
source flow/eco/load.tcl

# Write the view
set lib $::env(LIB)
set name [file rootname [file tail $lib]]
write_timing_model -library_name $name -cell_name ocg $lib
puts "views: wrote $lib"

# Write the mean clock arrival at the registers, which the port budgets count from
set mean [format %.1f [mean_clock_arrival core_clk]]
set handle [open $::env(ARRIVAL) w]
puts $handle $mean
close $handle
puts "views: $corner mean clock arrival at the registers $mean ps"
