# Flattened constraints of a final database in one mode

source flow/settings/eco.tcl
set corners {slow fast}
set stage_input $::env(FINAL)/ocg.odb
set spef $::env(SPEF)
source flow/eco/load.tcl

# Write the mode
write_sdc -no_timestamp $::env(OUTPUT)
puts "views: wrote $::env(OUTPUT)"
