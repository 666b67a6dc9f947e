# Synthesis timing of ocg
set out build/flow/synth
if {[info exists ::env(SYNTH_DIR)]} {
    set out $::env(SYNTH_DIR)
}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "timing: $out/ocg.v at the slow corner, ideal clocks, no wires"

# Silence the kit's known Liberty warning about timing groups on outputs
suppress_msg 1212

# Read standard cells ahead of the SRAM, so that times stay in ps and loads in fF
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_verilog $out/ocg.v
link_design ocg

# Read the functional SDC, which carries the 5% derates and the SRAM's 10%
read_sdc constraints/func/ocg.sdc

# Summary
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
check_setup -verbose

# Name the unit that a path starts or ends in, the SRAM first
set units {
    sram    {*u_ram*}
    tree    {*u_node* *u_level3* *u_root*}
    readers {*u_reader*}
    loader  {*u_loader*}
    slots   {*u_slot_assigner*}
    config  {*u_config*}
    west    {*u_west_if*}
    east    {*u_east_if*}
    reset   {*u_sync* rst_n}
}
proc unit_of {start end} {
    foreach {unit patterns} $::units {
        foreach pattern $patterns {
            if {[string match $pattern $start] || [string match $pattern $end]} {
                return $unit
            }
        }
    }
    return other
}

# Count the cells on a path
proc depth_of {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $cell} {
            lappend cells $cell
        }
    }
    return [expr {[llength $cells] - 1}]
}

# Rank the worst setup endpoints and group them by unit. Keep pins and figures only,
# because a later report frees the path ends.
set rows {}
set worst {}
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set unit [unit_of [get_full_name $start] [get_full_name $end]]
    if {[llength $rows] < 20 || ![dict exists $worst $unit]} {
        set row [list $slack [depth_of $path_end] $unit $start $end]
        if {[llength $rows] < 20} {
            lappend rows $row
        }
        if {![dict exists $worst $unit]} {
            dict set worst $unit $row
        }
    }
    if {$slack < 0} {
        dict incr failing $unit
    }
}

puts "\nWorst setup slack by unit (ps; failing endpoints among the 5000 worst)"
puts [format "%-8s %9s %6s %8s" unit slack depth failing]
dict for {unit row} $worst {
    lassign $row slack depth
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts [format "%-8s %9.1f %6d %8d" $unit $slack $depth $count]
}

puts "\nTwenty worst setup paths (ps; depth in cells)"
puts [format "%9s %6s %-8s %s" slack depth unit "startpoint -> endpoint"]
foreach row $rows {
    lassign $row slack depth unit start end
    puts [format "%9.1f %6d %-8s %s -> %s" $slack $depth $unit [get_full_name $start] [get_full_name $end]]
}

# List drivers that synthesis left too weak for their load
puts "\nSlew and capacitance limits before repair"
report_check_types -max_slew -max_capacitance -violators

# Show the worst path of each unit in full
dict for {unit row} $worst {
    lassign $row slack depth unit start end
    puts "\nWorst path of $unit"
    report_checks -path_delay max -from $start -to $end -fields {fanout cap slew} -digits 1
}
