# Extraction ahead of the repair in one mode

# Extraction rewrites the wires in memory, and the router can't continue from a
# database written after it, so it runs in a session of its own.
source flow/settings/common.tcl
source flow/settings/final.tcl
source flow/settings/eco.tcl
set mode $::env(MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set stage_input [dict get $mode_inputs $mode]
read_db $stage_input
if {![grt::have_detailed_routes]} {
    error "eco: $stage_input holds no detailed routes"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/eco/$mode.spef
