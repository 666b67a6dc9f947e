# Revision B reserve timing at one corner

source flow/settings/eco.tcl
set corners [list $::env(CORNER)]
set corner $::env(CORNER)
set stage_input $::env(DB)
set spef $::env(SPEF)
source flow/eco/load.tcl
set target $::env(REPORT)
file delete $target [file rootname $target].paths

# Pick up the keep-stage registers without their bound
set skip_reserve 1
source flow/settings/reserve.tcl

# Read the gates and touched nets of the changes
# A gate list line holds the instance, master, group, place and function.
set gates {}
set touched {}
foreach list [split [expr {[info exists ::env(GATES)] ? $::env(GATES) : ""}]] {
    set handle [open $list]
    foreach line [split [read $handle] \n] {
        if {[llength $line] >= 6} { lappend gates [lindex $line 0] [lrange $line 5 end] }
    }
    close $handle
    set handle [open [file rootname $list].nets]
    foreach name [split [read $handle] \n] {
        if {$name ne ""} { lappend touched $name }
    }
    close $handle
}
set touched [lsort -unique $touched]
puts "timing: $corner, [expr {[llength $gates] / 2}] spare gates and [llength $touched] touched nets"

proc worst {kind selection} {
    set paths [find_timing_paths -path_delay $kind -sort_by_slack {*}$selection]
    if {![llength $paths]} { return "none" }
    return [format %.1f [expr {[get_property [lindex $paths 0] slack]}]]
}

proc record {title kind selection} {
    global target
    set slack [worst $kind $selection]
    set handle [open $target a]
    puts $handle [format "%-28s %-5s %s" $title $kind $slack]
    close $handle
    puts [format "timing: %-28s %-5s %s ps" $title $kind $slack]
    if {$slack ne "none"} {
        report_checks -path_delay $kind {*}$selection -fields {slew cap fanout} -digits 1 >> [file rootname $target].paths
    }
}

# Find the flops of the changes
set flops {}
foreach {name function} $gates {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} { lappend flops $function [get_pins $name/D] }
}

# Time the reserves at SS
if {$corner eq "slow"} {
    set keep_pins [get_pins -of_objects $keep_stage -filter "direction == input && name != CLK && name != SE && name != SI"]
    record "keep stage" max [list -to $keep_pins]
    set counter_pins [get_pins -of_objects [get_cells u_slot_assigner.counter*] -filter "name == D"]
    record "slot counter" max [list -to $counter_pins]
    foreach {function pin} $flops {
        record $function max [list -to $pin]
    }
    if {[llength $touched]} {
        record "touched nets" max [list -through [get_nets -quiet $touched]]
    }
    record "design" max {}
}

# Time hold on the touched nets at FF
if {$corner eq "fast"} {
    if {[llength $touched]} {
        record "touched nets" min [list -through [get_nets -quiet $touched]]
    }
    foreach {function pin} $flops {
        record $function min [list -to $pin]
    }
    record "design" min {}
}
