# Registers off the inner tree nets

# Move registers to the leaves below their net
# The tree builder hangs a few registers on a net that also drives leaf buffers, and
# the long, loaded net gave such registers 65 to 78 ps of routed clock slew at TT
# against the 60 ps limit. Each one moves to the nearest leaf below its net, measured
# from the leaf buffer, so a gated register stays behind its gate. The caller's
# tree_leaves gives the leaves.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set inner {}
foreach net [$block getNets] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            if {[[[$iterm getInst] findITerm Y] getNet] ne "NULL"} { incr buffers }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]
                  && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    if {$buffers && [llength $registers]} { dict set inner $net $registers }
}
set moved 0
dict for {net registers} $inner {
    set leaves {}
    foreach leaf [tree_leaves $net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || [dict exists $inner $leaf]} { continue }
        lappend leaves [list $leaf {*}[lrange [$driver getAvgXY] 1 2]]
    }
    if {![llength $leaves]} {
        puts "cts: [$net getName] has no leaf below it, [llength $registers] registers left on it"
        continue
    }
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach candidate $leaves {
            lassign $candidate leaf leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "cts: %s moved from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
            [$net getName] [$best getName] [expr {$best_distance / $dbu}]]
    }
}
puts "cts: $moved registers moved off inner tree nets"
