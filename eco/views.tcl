# Revision B views

source flow/settings/common.tcl
source flow/settings/eco.tcl
read_db $flow_dir/eco/3_route.odb
set target $flow_dir/final

# Stop on a net left without wires
if {![design_is_routed -verbose]} {
    error "revb: some nets are not routed"
}

file mkdir $target
write_db $target/ocg.odb
write_def $target/ocg.def
write_verilog $target/ocg.v
puts "revb: wrote the database, DEF and netlist into $target"
