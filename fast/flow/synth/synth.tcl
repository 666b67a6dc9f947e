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
