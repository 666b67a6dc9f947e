# Abstract and netlists of a final database

source flow/settings/common.tcl
set views $::env(VIEWS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(FINAL)/ocg.odb

# Write the abstract
# Every layer that carries a shape is blocked whole, so the top routes nothing
# over the block.
write_abstract_lef -bloat_occupied_layers $views/ocg.lef
puts "views: wrote $views/ocg.lef"

# Write the netlists
# The logical netlist leaves out the fill and tap cells. The physical one keeps
# them and the supply pins, for LVS at the top.
write_verilog -remove_cells {FILLER* TAPCELL*} $views/ocg.v
puts "views: wrote $views/ocg.v"
write_verilog -include_pwr_gnd $views/ocg_physical.v
puts "views: wrote $views/ocg_physical.v"
