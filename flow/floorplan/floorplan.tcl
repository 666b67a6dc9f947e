# Floorplan outline

source flow/settings/common.tcl
source flow/settings/floorplan.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design

# Sum cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d cells %.1f um2, %d macros %.1f um2" \
    [expr {[llength [$block getInsts]] - $macro_count}] $cell_area $macro_count $macro_area]

# Size the core at the planned utilization
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {$core_grid_y * round(sqrt($core_area * $core_aspect) / $core_grid_y)}]
set core_width [expr {$core_grid_x * round($core_area / $core_height / $core_grid_x)}]

# Keep a frozen outline
# A netlist of a later RTL change must not move the die, its pins or its bumps, so
# a level that sets a fixed core keeps it whatever its cell area.
if {[info exists core_fixed_width]} {
    set core_width $core_fixed_width
    set core_height $core_fixed_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Add routing tracks
source $platform_dir/openRoad/make_tracks.tcl

write_db build/flow/floorplan/1_outline.odb
