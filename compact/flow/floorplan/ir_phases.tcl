# Static IR over the bump phases

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/floorplan/bumps.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(GRID_DB)

# Set sheet and cut resistance
set tech [ord::get_db_tech]
foreach {layer resistance} $grid_resistance {
    [$tech findLayer $layer] setResistance $resistance
}

# Load the SRAMs and spread the logic over the taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getName] eq $tap_cell} {
        lappend taps $inst
    }
}
foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_macro_mw * 1e-3}]
}
set tap_power [expr {$ir_logic_mw * 1e-3 / [llength $taps]}]
foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}
puts [format "ir: %d SRAMs at %.1f mW, logic %.1f mW over %d taps" \
    [llength $macros] $ir_macro_mw $ir_logic_mw [llength $taps]]

# Collect the top straps of each rail
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set top_layer [$tech findLayer $supply_top_layer]
set straps {}
foreach net [list $power_net $ground_net] {
    set volts [expr {$net eq $power_net ? $ir_supply_volts : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    dict set straps $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_layer} {
                dict lappend straps $net [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
puts [format "ir: die %.3f x %.3f um, %d %s and %d %s straps on %s" $die_width $die_height \
    [llength [dict get $straps $power_net]] $power_net [llength [dict get $straps $ground_net]] $ground_net \
    $supply_top_layer]

# List the phases
# A phase shifts both rails from the offsets in bumps.tcl, so where a stand-in bump
# file is installed, phase 0 0 is that file's pattern rather than the centred one.
# PHASES gives explicit dx dy pairs; otherwise the lattice is walked in STEP_X by
# STEP_Y um. PART of PARTS keeps every PARTS-th phase, so separate sessions can
# share one sweep.
set step_x [expr {[info exists ::env(STEP_X)] ? $::env(STEP_X) : 5.0}]
set step_y [expr {[info exists ::env(STEP_Y)] ? $::env(STEP_Y) : 5.0}]
if {[info exists ::env(PHASES)]} {
    set phases $::env(PHASES)
} else {
    set phases {}
    for {set i 0} {$i * $step_x < $bump_pitch - 1e-6} {incr i} {
        for {set j 0} {$j * $step_y < $bump_pitch - 1e-6} {incr j} {
            lappend phases [expr {$i * $step_x}] [expr {$j * $step_y}]
        }
    }
}
set part [expr {[info exists ::env(PART)] ? $::env(PART) : 0}]
set parts [expr {[info exists ::env(PARTS)] ? $::env(PARTS) : 1}]
set mine {}
set index 0
foreach {dx dy} $phases {
    if {$index % $parts == $part} { lappend mine $dx $dy }
    incr index
}
puts "ir: part $part of $parts, [expr {[llength $mine] / 2}] of [expr {[llength $phases] / 2}] phases"

# Open the table
set out $::env(OUT)
file mkdir $out
set table_name [expr {$parts > 1 ? "$out/phases_$part.txt" : "$out/phases.txt"}]
set table [open $table_name w]
puts $table "# phase origin $bump_offset, pitch $bump_pitch um, die $die_width x $die_height um"
puts $table "# dx dy vdd_bumps vss_bumps vdd_pct vss_pct vdd_worst_x vdd_worst_y vss_worst_x vss_worst_y"
flush $table

# Solve both rails at each phase
foreach {dx dy} $mine {
    set start [clock seconds]
    set folder [format "%s/phase_%05.2f_%05.2f" $out $dx $dy]
    file mkdir $folder
    set row [list $dx $dy]
    set results {}
    foreach net [list $power_net $ground_net] {
        set volts [expr {$net eq $power_net ? $ir_supply_volts : 0.0}]
        lassign [dict get $bump_offset $net] offset_x offset_y
        set x0 [expr {fmod($die_width / 2 + $offset_x + $dx, $bump_pitch)}]
        set y0 [expr {fmod($die_height / 2 + $offset_y + $dy, $bump_pitch)}]

        # Lay feed points on each strap under a pad
        set bumps 0
        set points 0
        set location_file $folder/bumps_$net.loc
        set location [open $location_file w]
        for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
            for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
                incr bumps
                foreach strap [dict get $straps $net] {
                    lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
                    set strap_x [expr {($strap_x0 + $strap_x1) / 2}]
                    if {abs($strap_x - $x) > $bump_pad / 2} { continue }
                    foreach offset $feed_offsets {
                        set point_y [expr {$y + $offset}]
                        if {$point_y >= $strap_y0 && $point_y <= $strap_y1} {
                            incr points
                            puts $location [format "%.3f, %.3f, %.3f, %.3f" $strap_x $point_y $feed_size $volts]
                        }
                    }
                }
            }
        }
        close $location
        if {$points == 0} {
            error "ir: phase $dx $dy leaves $net without a feed point"
        }

        # Solve the rail
        analyze_power_grid -net $net -vsrc $location_file -voltage_file $folder/ir_$net.csv

        # Read the worst pin voltage back
        # An empty voltage file stops the sweep rather than reading as no drop.
        set csv [open $folder/ir_$net.csv]
        gets $csv
        set drop -1.0
        set worst_x 0.0
        set worst_y 0.0
        while {[gets $csv line] >= 0} {
            set fields [split $line ,]
            set pin_drop [expr {abs($volts - [lindex $fields end])}]
            if {$pin_drop > $drop} {
                set drop $pin_drop
                set worst_x [string trim [lindex $fields 3]]
                set worst_y [string trim [lindex $fields 4]]
            }
        }
        close $csv
        if {$drop < 0} {
            error "ir: $folder/ir_$net.csv holds no pin voltages"
        }
        dict set results $net [list $bumps $points [expr {100.0 * $drop / $ir_supply_volts}] $worst_x $worst_y]
    }

    # Write the phase's row
    lassign [dict get $results $power_net] vdd_bumps vdd_points vdd_pct vdd_x vdd_y
    lassign [dict get $results $ground_net] vss_bumps vss_points vss_pct vss_x vss_y
    puts $table [format "%6.2f %6.2f %3d %3d %6.3f %6.3f %8.3f %8.3f %8.3f %8.3f" \
        $dx $dy $vdd_bumps $vss_bumps $vdd_pct $vss_pct $vdd_x $vdd_y $vss_x $vss_y]
    flush $table
    puts [format "ir: phase %5.2f %5.2f  %s %2d bumps %3d points %.2f%%  %s %2d bumps %3d points %.2f%%  (%d s)" \
        $dx $dy $power_net $vdd_bumps $vdd_points $vdd_pct $ground_net $vss_bumps $vss_points $vss_pct \
        [expr {[clock seconds] - $start}]]
}
close $table
puts "ir: wrote $table_name"
