# Parasitics of a final database at one corner

source flow/settings/common.tcl
source flow/settings/final.tcl
set final $::env(FINAL)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $final/ocg.odb
if {![grt::have_detailed_routes]} {
    error "views: $final/ocg.odb holds no detailed routes"
}

# Extract with the kit's only rule file
# The rules hold one model, so every corner gets the same resistance and capacitance.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF)
puts "views: wrote $::env(SPEF)"
