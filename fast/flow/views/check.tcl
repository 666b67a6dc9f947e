# Black-box check of the hand-off views at one corner, 1.25 GHz speed grade

source flow/settings/common.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)
set lib $::env(LIB)
set library [file rootname [file tail $lib]]
set work [file dirname $::env(OUTPUT)]
file mkdir $work

# Read the abstract and the timing view
read_lef $tech_lef
read_lef $views/ocg.lef
set master [[ord::get_db] findMaster ocg]
if {$master eq "NULL"} {
    error "views: $views/ocg.lef holds no macro ocg"
}
read_liberty $lib
if {[get_lib_cells -quiet $library/ocg] eq ""} {
    error "views: $lib holds no cell ocg in library $library"
}

# Check the outline against the frozen die
set die $::env(DIE)
set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
if {$size ne $die} {
    error "views: the abstract is [join $size { x }] um, not the die of [join $die { x }] um"
}

# Collect the signal pins of the abstract, the view and the netlist
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
    } else {
        lappend lef_pins [$mterm getName]
    }
}
set lib_pins {}
foreach port [get_lib_pins $library/ocg/*] {
    if {![$port is_bus] && [get_name $port] ni $supply_pins} {
        lappend lib_pins [get_name $port]
    }
}
set handle [open $views/ocg.v]
set header {}
set netlist_pins {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} { break }
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
        lappend header [string trim $line]
        if {$high eq ""} {
            lappend netlist_pins $name
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend netlist_pins "$name\[$bit\]" }
        }
    }
}
close $handle

# Fail on a pin that one of the three views lacks
if {[lsort $supply_pins] ne {VDD VSS}} {
    error "views: the abstract has supply pins {$supply_pins}, not VDD and VSS"
}
foreach {name pins} [list abstract $lef_pins "timing view" $lib_pins netlist $netlist_pins] {
    foreach {other other_pins} [list abstract $lef_pins "timing view" $lib_pins netlist $netlist_pins] {
        set missing {}
        foreach pin $other_pins {
            if {$pin ni $pins} { lappend missing $pin }
        }
        if {[llength $missing]} {
            error "views: the $name lacks [llength $missing] pins of the $other: [lrange $missing 0 9]"
        }
    }
}
puts "views: $corner abstract, timing view and netlist agree on [llength $lef_pins] signal pins and VDD, VSS"

# Link the block as one instance of a wrapper
set wrapper $work/ocg_black_box_$corner.v
set handle [open $wrapper w]
set names [lsort -unique [lmap line $header { lindex [regexp -inline {(\w+);$} $line] 1 }]]
puts $handle "module ocg_black_box ([join $names {, }]);"
foreach line $header { puts $handle "  $line" }
puts $handle "  ocg u_ocg ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ocg_black_box

# Constrain the ports at zero delay
# The clock is propagated as in a top after its tree, so every figure counts
# from the clock edge at the core_clk pin and the view's own tree delay is in it.
set period 800
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_input_delay 0 -clock core_clk [get_ports {west_* east_ready rst_n scan_in[*]} -filter "direction == input"]
set_output_delay 0 -clock core_clk [all_outputs]

# Load the outputs as the specification does
set_load 4 [get_ports {west_ready scan_out[*]}]
set_load 12 [get_ports {east_valid east_type east_data[*]}]

# Find the worst arc of a port group
# A port without an arc fails, because its group would then read better than it is.
proc worst_arc {ports side kind} {
    global period
    set worse [expr {$kind eq "output" && $side eq "min" ? "<" : ">"}]
    set worst {}
    foreach port [get_ports $ports] {
        if {$kind eq "input"} {
            set path [find_timing_paths -from $port -path_delay $side]
        } else {
            set path [find_timing_paths -to $port -path_delay $side]
        }
        if {$path eq ""} {
            error "views: [get_full_name $port] has no $side arc in the timing view"
        }
        if {$kind eq "input" && $side eq "max"} {
            set value [expr {$period - [get_property $path slack]}]
        } elseif {$kind eq "input"} {
            set value [expr {-[get_property $path slack]}]
        } else {
            set value [sta::time_sta_ui [$path data_arrival_time]]
        }
        if {$worst eq "" || [expr "$value $worse [lindex $worst 0]"]} {
            set worst [list $value [get_full_name $port]]
        }
    }
    return $worst
}

# Read the mean clock arrival at the block's registers
set handle [open $::env(ARRIVAL)]
set mean [string trim [read $handle]]
close $handle
puts [format "views: %s mean clock arrival at the registers %.1f ps" $corner $mean]

# Judge each group against its port budget
# Budgets count from the mean arrival, so an input must arrive by the period less
# its outside delay and the 28 ps of setup uncertainty, counted from that mean, and
# must hold 8 ps past it.
set groups {
    "west inputs"  input  322 {west_valid west_type west_last west_keep[*] west_data[*]}
    "east_ready"   input  399 {east_ready}
    "scan_in"      input  240 {scan_in[*]}
    "west_ready"   output 322 {west_ready}
    "east outputs" output 399 {east_valid east_type east_data[*]}
    "scan_out"     output 240 {scan_out[*]}
}
set misses 0
set handle [open $::env(OUTPUT) w]
foreach {group kind outside ports} $groups {
    set inside [expr {$period - $outside - 28}]
    if {$kind eq "input"} {
        lassign [worst_arc $ports max input] setup setup_port
        lassign [worst_arc $ports min input] hold hold_port
        set setup_slack [expr {$inside - ($setup + $mean)}]
        set hold_slack [expr {$mean - 8 - $hold}]
        set line [format "%s, setup %.1f ps (%s), hold %.1f ps (%s)" $group $setup $setup_port $hold $hold_port]
    } else {
        lassign [worst_arc $ports max output] late late_port
        lassign [worst_arc $ports min output] early early_port
        set setup_slack [expr {$inside - ($late - $mean)}]
        set hold_slack [expr {$early - $mean - 8}]
        set line [format "%s, clock to output %.1f ps (%s) to %.1f ps (%s)" $group $early $early_port $late $late_port]
    }
    append line [format ", budget slack setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
    puts "views: $corner $line"
    puts $handle "$corner $line"
    if {$setup_slack < 0 || $hold_slack < 0} { incr misses }
}
lassign [worst_arc rst_n max input] setup
puts [format "views: %s rst_n, setup %.1f ps" $corner $setup]
puts $handle [format "%s rst_n, setup %.1f ps" $corner $setup]
close $handle
if {$misses} {
    error "views: $misses port groups miss their budgets at $corner, see $::env(OUTPUT)"
}
