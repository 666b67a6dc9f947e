# Band routing usage

source flow/settings/common.tcl
source flow/settings/route.tcl
set source $::env(SOURCE)
set report $::env(REPORT)
file delete -force $report

# Read the database with its timing views
# The router ranks nets by slack when timing is loaded. Without it, revision A's
# global-route database came out with about 3% less M2 usage than the route stage.
if {![info exists ::env(SDC)]} { set ::env(SDC) constraints/func/ocg.sdc }
puts "band: reading $source with $::env(SDC)"
set stage_input $source
set clock_tree_built 1
source flow/cts/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Split the macros into rows
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south {}
set north {}
set obstructed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
        lappend south [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend north [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach shape [$master getObstructions] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $obstructed} { lappend obstructed [$layer getName] }
    }
}
if {![llength $south] || ![llength $north]} {
    error "band: found [llength $south] macros in the south row and [llength $north] in the north row"
}

# Find the band
set band_bottom [tcl::mathfunc::max {*}[lmap box $south { lindex $box 3 }]]
set band_top [tcl::mathfunc::min {*}[lmap box $north { lindex $box 1 }]]
if {$band_top <= $band_bottom} { error "band: the macro rows overlap, no band between them" }
set regions [dict create]
dict set regions band [list [list [$core xMin] $band_bottom [$core xMax] $band_top]]
puts [format "band: band x %.2f to %.2f, y %.2f to %.2f um, between %d south and %d north macros" \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
    [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] [llength $south] [llength $north]]

# Find the channels between neighbouring macros
set channels {}
foreach row [list $south $north] {
    set row [lsort -integer -index 0 $row]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lassign $left x0 y0 x1 y1
        lassign $right u0 v0 u1 v1
        if {$u0 > $x1} {
            lappend channels [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
        }
    }
}
foreach box $channels {
    lassign [lmap value $box { expr {$value / double($dbu)} }] x0 y0 x1 y1
    puts [format "band: channel x %.2f to %.2f, y %.2f to %.2f um" $x0 $x1 $y0 $y1]
}
dict set regions channels $channels
dict set regions core [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

# Find what routing the database holds
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set wired 1; break }
    if {!$guided && [llength [$net getGuides]]} { set guided 1 }
}
set grid [$block getGCellGrid]
set stored 0
if {!$wired && $guided && $grid ne "NULL"} {
    set layer [$tech findLayer M2]
    foreach i {0 1 2 3} { foreach j {0 1 2 3} {
        if {[$grid getCapacity $layer $i $j] > 0} { set stored 1 }
    } }
}

# Clear a congestion map that an earlier stage left
if {$grid ne "NULL" && !$stored} { $grid resetCongestionMap }

# Route globally as the route stage does
# A routed database keeps its wires, which the router counts as taken tracks
# without routing the nets again, as flow/final/maps.tcl draws it. A database
# with guides keeps the last global route's map, so it is read as it is.
set router_overflow ""
if {$stored} {
    set method "the congestion map stored with the guides"
} else {
    set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
    set options [list -congestion_iterations $route_congestion_iterations -verbose]
    if {$wired} {
        lappend options -allow_congestion
        set method "global_route over the detailed wires"
    } else {
        set method "global_route"
    }
    puts "band: running $method"
    utl::teeStringBegin
    set failed [catch { global_route {*}$options } message]
    set log [utl::teeStringEnd]

    # Take the overflow from the router's final report
    # Without -allow_congestion the router stops with an error when overflow is
    # left, but only after it has stored its map, so that case is still measured.
    set position [string last "Final congestion report" $log]
    if {$position < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
                               [string range $log $position end] -> router_overflow]} {
        if {$failed} { error "band: global_route failed: $message" }
        error "band: no final congestion report from global_route"
    }
    if {$failed} { puts "band: global_route stopped: $message" }
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "band: the router left no gcell grid" }
}

# Index the tiles
set xs [$grid getGridX]
set ys [$grid getGridY]
set tile_right [concat [lrange $xs 1 end] [$die xMax]]
set tile_top [concat [lrange $ys 1 end] [$die yMax]]
set under_macro [dict create]
foreach box [concat $south $north] {
    lassign $box x0 y0 x1 y1
    for {set i 0} {$i < [llength $xs]} {incr i} {
        if {[lindex $xs $i] >= $x1 || [lindex $tile_right $i] <= $x0} { continue }
        for {set j 0} {$j < [llength $ys]} {incr j} {
            if {[lindex $ys $j] < $y1 && [lindex $tile_top $j] > $y0} { dict set under_macro "$i $j" 1 }
        }
    }
}

# Collect the tiles wholly inside each region
set tiles [dict create]
dict for {name boxes} $regions {
    set members {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i 0} {$i < [llength $xs]} {incr i} {
            if {[lindex $xs $i] < $x0 || [lindex $tile_right $i] > $x1} { continue }
            for {set j 0} {$j < [llength $ys]} {incr j} {
                if {[lindex $ys $j] >= $y0 && [lindex $tile_top $j] <= $y1} { lappend members [list $i $j] }
            }
        }
    }
    if {![llength $members] && $name ne "channels"} { error "band: no gcell lies wholly inside the $name" }
    dict set tiles $name $members
}

# Measure each region and layer
# A tile's usage is the router's own figure, the one that the Routing Congestion
# heat map draws for a layer: wires plus the tracks taken by obstructions and the
# 25% layer adjustment, over the tile's raw tracks. An empty tile therefore reads
# 25% or more, 100% means the tracks left to wires are full, and more is overflow.
# The M2-M7 row takes the worse of the horizontal and vertical layers summed, as
# the heat map does with no layer chosen. The core leaves out tiles under a macro
# on the layers the macro obstructs, which would read 100% with no wire in them.
# Overflow summed over tiles can fall short of the router's own count of edges.
set limit 85.0

# Judge the band on windows of about 5.4 um
# Single gcells are 0.54 um, a few tracks each, and the router fills many of them
# to the last track in any dense region (revision A's band too), so the verdict
# reads the mean usage of each window of gcells and takes the hottest window.
set window_um 5.4
set window [expr {max(1, round($window_um * $dbu / double([lindex $xs 1] - [lindex $xs 0])))}]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "band: no layer $name" }
    lappend layers $layer
}
set rows {}
set total_overflow 0
dict for {name members} $tiles {
    if {![llength $members]} { continue }
    foreach layer [concat $layers all] {
        set count 0
        set sum 0.0
        set values {}
        set peak -1.0
        set peak_tile {}
        set above 0
        set overflow 0
        set windows [dict create]
        if {$layer eq "all"} {
            set layer_name M2-M7
            set skip_macros [llength $obstructed]
        } else {
            set layer_name [$layer getName]
            set skip_macros [expr {$layer_name in $obstructed}]
        }
        foreach tile $members {
            lassign $tile i j
            if {$name eq "core" && $skip_macros && [dict exists $under_macro "$i $j"]} { continue }
            if {$layer eq "all"} {
                set capacity {HORIZONTAL 0 VERTICAL 0}
                set usage {HORIZONTAL 0 VERTICAL 0}
                foreach one $layers {
                    set direction [$one getDirection]
                    dict incr capacity $direction [expr {int([$grid getCapacity $one $i $j])}]
                    dict incr usage $direction [expr {int([$grid getUsage $one $i $j])}]
                    set overflow [expr {$overflow + max(0, [$grid getUsage $one $i $j] - [$grid getCapacity $one $i $j])}]
                }
                set percent -1.0
                foreach direction {HORIZONTAL VERTICAL} {
                    set tracks [dict get $capacity $direction]
                    if {$tracks > 0} {
                        set percent [expr {max($percent, 100.0 * [dict get $usage $direction] / $tracks)}]
                    }
                }
                if {$percent < 0} { continue }
            } else {
                set tracks [$grid getCapacity $layer $i $j]
                set used [$grid getUsage $layer $i $j]
                if {$tracks <= 0} { continue }
                set percent [expr {100.0 * $used / $tracks}]
                set overflow [expr {$overflow + max(0, $used - $tracks)}]
            }
            incr count
            set sum [expr {$sum + $percent}]
            set key "[expr {$i / $window}] [expr {$j / $window}]"
            dict lappend windows $key $percent
            lappend values $percent
            if {$percent > $limit} { incr above }
            if {$percent > $peak} {
                set peak $percent
                set peak_tile [list [lindex $xs $i] [lindex $ys $j] [lindex $tile_right $i] [lindex $tile_top $j]]
            }
        }
        if {!$count} { error "band: no $layer_name capacity in the $name tiles" }
        if {$name eq "core" && $layer eq "all"} { set total_overflow [expr {int($overflow)}] }
        lassign $peak_tile x0 y0 x1 y1
        set top [lindex [lsort -real $values] [expr {int(ceil(0.99 * $count)) - 1}]]
        set hot_window 0.0
        set hot_key {0 0}
        dict for {key members_of_window} $windows {
            if {[llength $members_of_window] < $window * $window / 2} { continue }
            set mean_of_window [expr {[tcl::mathop::+ {*}$members_of_window] / [llength $members_of_window]}]
            if {$mean_of_window > $hot_window} {
                set hot_window $mean_of_window
                set hot_key $key
            }
        }
        lassign $hot_key wi wj
        set hot_x [expr {([lindex $xs [expr {$wi * $window}]] + $window_um * $dbu / 2) / $dbu}]
        set hot_y [expr {([lindex $ys [expr {$wj * $window}]] + $window_um * $dbu / 2) / $dbu}]
        lappend rows [list $name $layer_name $count [expr {$sum / $count}] $top $peak \
            [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $above [expr {int($overflow)}] $hot_window $hot_x $hot_y]
    }
}

# Refuse a map that carries no usage
# A grid whose every band tile reads zero was never filled by the router.
set band_peak [tcl::mathfunc::max {*}[lmap row $rows { if {[lindex $row 0] eq "band"} { lindex $row 5 } else { continue } }]]
if {$band_peak <= 0} { error "band: the router's map reads no usage in the band" }
set band_window [tcl::mathfunc::max {*}[lmap row $rows { if {[lindex $row 0] eq "band"} { lindex $row 10 } else { continue } }]]
if {$band_window <= 0} { error "band: no whole $window_um um window in the band" }
if {$wired} {
    set router_overflow n/a
    set overflow_source "not counted, since the router takes the detailed wires as obstructions"
} elseif {$router_overflow eq ""} {
    set router_overflow $total_overflow
    set overflow_source "summed from the stored map"
} else {
    set overflow_source "from the router's final report"
}

# Write the table
set lines {}
lappend lines "Band routing usage of $source"
lappend lines "Usage from $method: router usage over the raw tracks of each gcell, obstructions and the layer adjustment counted as used"
lappend lines [format "Band x %.2f to %.2f um, y %.2f to %.2f um; %d channels; gcells counted when wholly inside" \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
    [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] [llength $channels]]
lappend lines "Router total overflow $router_overflow ($overflow_source)"
lappend lines ""
lappend lines "Window: the hottest mean over ${window} x ${window} gcells (about $window_um um)"
lappend lines ""
lappend lines [format "%-9s %-6s %6s %7s %7s %7s %7s %17s %6s %9s" region layer tiles mean% window% p99% max% \
    "max at x,y (um)" >$limit% overflow]
foreach row $rows {
    lassign $row name layer_name count mean top peak x y above overflow hot_window
    lappend lines [format "%-9s %-6s %6d %7.1f %7.1f %7.1f %7.1f %17s %6d %9d" \
        $name $layer_name $count $mean $hot_window $top $peak [format "%.2f,%.2f" $x $y] $above $overflow]
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle

# Print the band
foreach row $rows {
    lassign $row name layer_name count mean top peak x y above overflow hot_window hot_x hot_y
    if {$name ne "band"} { continue }
    puts [format "band: %-6s %5d tiles, mean %5.1f%%, hottest window %5.1f%% at %.1f,%.1f um, p99 %5.1f%%, max %5.1f%%, %d above %g%%, overflow %d" \
        $layer_name $count $mean $hot_window $hot_x $hot_y $top $peak $above $limit $overflow]
}
set hottest [lmap row $rows { if {[lindex $row 0] eq "band" && [lindex $row 1] in {M2 M3}} { lindex $row 10 } else { continue } }]
set hottest [tcl::mathfunc::max {*}$hottest]
set verdict [expr {$hottest <= $limit && ($wired || $router_overflow == 0) ? "within" : "OVER"}]
puts [format "band: %s, hottest %.1f um window of M2 and M3 in the band at %.1f%% (limit %g%%), router overflow %s" \
    $verdict $window_um $hottest $limit $router_overflow]
puts "band: wrote $report"
