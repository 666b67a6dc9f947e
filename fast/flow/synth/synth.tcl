# Synthesis of ocg, 1.25 GHz speed grade
yosys -import

set top ocg
set out $::env(SYNTH_DIR)
set depth $::env(FIFO_DEPTH)
set period $::env(SYNTH_PERIOD_PS)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "synth: $top with FIFO_DEPTH $depth into $out"

# Map logic to the Vt flavors in SYNTH_VTS (RVT and LVT unless set) and flops to
# LVT, at the slow corner. The class run of the speed grade's plan allows SLVT too.
set logic_vts {RVT LVT}
if {[info exists ::env(SYNTH_VTS)] && $::env(SYNTH_VTS) ne ""} {
    set logic_vts $::env(SYNTH_VTS)
}
puts "synth: logic on [join $logic_vts {, }] against $period ps"
set logic_libs {}
foreach vt $logic_vts {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend logic_libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
set flop_lib [glob $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_lib $nldm/fakeram_256x64.lib

# Keep kit cells and the SRAM as black boxes
set kit_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend kit_libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach lib [concat $kit_libs [list $macro_lib]] {
    read_liberty -lib $lib
}

# Read the RTL
read_slang -j 4 -D SYNTHESIS --top $top -G FIFO_DEPTH=$depth {*}$::env(SYNTH_FILES)
hierarchy -check -top $top
setattr -set keep 1 t:*_ASAP7_75t_* t:fakeram_*

# Flatten and optimize at word level
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Name each flop after its register bit
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# Map flops to the scan-ready families only
set flop_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
set flop_args {}
foreach cell $flop_dont_use {
    lappend flop_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_args
opt
setundef -zero

# Map logic for delay. ABC assumes a BUFx2 driver and four BUFx2 inputs of load (3.9 fF) on every output.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set logic_args {}
foreach lib $logic_libs {
    lappend logic_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
    lappend logic_args -dont_use $cell
}
abc -D $period -constr $constraints {*}$logic_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
check -assert -mapped

# Write the netlist and the area report
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# Put the west compare cone on SLVT
# Placement repair leaves every path near zero, while the west input paths must
# keep 15 ps at placement with ideal clocks. The cells on the timed paths from the
# west inputs to the in-range flags are listed by the timer at SS and swapped to
# their SLVT twins in the netlist, which keeps their footprints.
set cone_script $out/west_cone.tcl
set handle [open $cone_script w]
puts $handle [string map [list @NLDM@ $nldm @NETLIST@ $out/$top.v @LIST@ $out/west_cone.txt] {
    suppress_msg 1212
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [glob @NLDM@/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        }
    }
    read_liberty @NLDM@/fakeram_256x64.lib
    read_verilog @NETLIST@
    link_design ocg
    read_sdc constraints/func/ocg.sdc
    set cells {}
    set paths [find_timing_paths -from [get_ports {west_valid west_type west_last west_keep[*] west_data[*]}] \
        -to [get_pins u_west_if.entry0_in_range*/D] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint]
    if {![llength $paths]} { error "west cone: no timed path from the west inputs to the in-range flags" }
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(DFF|SDF|ICG)} [get_property $cell ref_name]]} continue
            if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $cell ref_name] -> stem]
                && [llength [get_lib_cells -quiet */${stem}SL]]} {
                dict set cells [get_full_name $cell] ${stem}SL
            }
        }
    }
    set handle [open @LIST@ w]
    dict for {name master} $cells { puts $handle "$name $master" }
    close $handle
    puts "synth: [dict size $cells] cells on [llength $paths] west compare paths"
}]
close $handle
puts [exec sta -no_init -no_splash -exit $cone_script]
set swaps {}
set handle [open $out/west_cone.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name master
    dict set swaps $name $master
}
close $handle
set handle [open $out/$top.v]
set lines [split [read $handle] "\n"]
close $handle
set swapped 0
set handle [open $out/$top.v w]
foreach line $lines {
    if {[regexp {^(\s+)(\S+_ASAP7_75t_(R|L)) (\S+) \($} $line -> indent master vt name]
        && [dict exists $swaps $name]} {
        set line "$indent[dict get $swaps $name] $name ("
        incr swapped
    }
    puts $handle $line
}
close $handle
if {$swapped != [dict size $swaps]} {
    error "synth: $swapped of [dict size $swaps] west cone cells found in the netlist"
}
puts "synth: $swapped west compare cells on SLVT"
set area_args {}
foreach lib [concat $logic_libs [list $flop_lib] $kit_libs [list $macro_lib]] {
    lappend area_args -liberty $lib
}
tee -q -o $out/$top.stat.txt stat {*}$area_args

# Count cells as the size check does, buffers and ties aside
set counts [dict create cells 0 logic_cells 0 flops 0 macros 0 cell_area 0.0 macro_area 0.0]
set handle [open $out/$top.stat.txt]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s+(\d+)\s+([0-9][0-9.Ee+-]*)\s+(\S+_ASAP7_75t_\S+|fakeram_\S+)$} $line -> number area cell]} continue
    if {[string match fakeram_* $cell]} {
        dict incr counts macros $number
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells $number
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {![regexp {^(BUF|TIEHI|TIELO)} $cell]} {
        dict incr counts logic_cells $number
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
        dict incr counts flops $number
    }
}
close $handle
set handle [open $out/$top.count.txt w]
puts $handle "fifo_depth $depth"
dict for {key value} $counts {
    if {[string match *area $key]} { set value [format %.1f $value] }
    puts $handle "$key $value"
}
close $handle
puts "synth: wrote $out/$top.v, [dict get $counts cells] cells, [dict get $counts logic_cells] logic cells"
