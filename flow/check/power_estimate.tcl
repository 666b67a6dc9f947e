# Power estimate before routing

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
set database $::env(DB)
set activity $::env(ACTIVITY)
set report $::env(REPORT)
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.0}]
set macro_budget_mw 4.0

# Read the typical views and the database
# Power is judged at the typical corner, where the SRAM's only view also stands.
foreach vt {R L SL} {
    foreach group {AO_%sVT_TT_nldm_211120.lib.gz INVBUF_%sVT_TT_nldm_220122.lib.gz
                   OA_%sVT_TT_nldm_211120.lib.gz SIMPLE_%sVT_TT_nldm_211120.lib.gz
                   SEQ_%sVT_TT_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $database
foreach file [list $activity] {
    if {![file exists $file]} { error "estimate: $file is missing" }
}

# Estimate wires from placement
source flow/cts/wires.tcl
create_clock -name core_clk -period 0.943 [get_ports core_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Annotate the workload's activity
namespace eval ::so {}
source $activity
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}
if {$annotated == 0} { error "estimate: no pin of $database is in $activity" }
puts "estimate: $annotated pins annotated"

# Sum macro and other power
set macro_mw 0.0
set rest_mw 0.0
set macros 0
foreach inst [get_cells *] {
    set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[get_property $inst ref_name] eq "fakeram_256x64"} {
        set macro_mw [expr {$macro_mw + 1000.0 * $total}]
        incr macros
    } else {
        set rest_mw [expr {$rest_mw + 1000.0 * $total}]
    }
}
set macro_mw [expr {$macro_mw + $macros * $macro_budget_mw}]
set rest_mw [expr {$rest_mw * $scale}]
set lines [list \
    [format "estimate: macros %.2f mW (%d SRAMs with %.1f mW each added)" $macro_mw $macros $macro_budget_mw] \
    [format "estimate: rest of block %.2f mW (scale %.4f)" $rest_mw $scale] \
    [format "estimate: total %.2f mW" [expr {$macro_mw + $rest_mw}]]]
set channel [open $report w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
