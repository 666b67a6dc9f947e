# Load a routed database in one mode

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set mode $::env(MODE)
set reports $flow_dir/$stage

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source $platform_dir/liberty_suppressions.tcl

# Read the views of each corner
# With SE held at 1 in shift mode, OpenSTA passes no clock edge through the kit's
# clock gates, whose falling clock arc is conditioned on the enables, and the
# registers behind them go untimed. The sequential views are therefore read from
# run-time copies without that condition.
suppress_message STA 1111
file mkdir $reports/lib
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_libs] {
        if {[string match *_SEQ_* $lib]} {
            set handle [open $lib]
            set text [read $handle]
            close $handle
            set condition {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
            if {![regsub -all $condition $text {\1} text]} {
                error "eco: $lib has no conditioned clock gate arc"
            }
            set lib $reports/lib/[file tail $lib]
            set handle [open $lib w]
            puts -nonewline $handle $text
            close $handle
        }
        read_liberty -corner $corner $lib
    }
}
read_db $stage_input
set block [ord::get_db_block]

# Set wire parasitics and routing layers
source flow/cts/wires.tcl

# Read the extracted parasitics
# Every net is estimated first, so that a net that repair changes is estimated
# from the placement while the rest keep their extracted values. The kit has one
# set of rules, so every corner reads the same parasitics.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $spef
}

# Estimate the nets without wires
# Reading the SPEF drops the estimates of the nets that it leaves out, such as
# those repaired in the other mode, so each is estimated again.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# Read the mode's constraints once the parasitics are in
# Port delays count from the register nearest the mean clock arrival, which the
# constraints pick from the parasitics at hand.
set clock_tree_built 1
read_sdc [dict get $mode_constraints $mode]

# Print the worst slack of each check at each corner
proc report_mode_timing {stage} {
    global mode corners
    set line "timing: $stage $mode"
    foreach corner $corners {
        append line [format ", %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    puts $line
}
