# Floorplan settings, derivative on 256x32 memories

source base/flow/settings/floorplan.tcl

# Macro slots: column, row and copy index of the SRAM
# Each channel serves one copy, with its low half on the west face and its high
# half on the east face. A column holds the two readers of one level-1 node, one
# copy in each row, and the node sits where the column crosses the band. Copy 4,
# the (0, 0) offset pair, feeds the root from the fifth column, in the north row.
set macro_master fakeram7_256x32
set macro_copy_pattern {u_sram}
set macro_halves {u_ram_low MY u_ram_high R0}
set macro_slots {
    1 N 0   1 S 1   2 N 2   2 S 3   3 N 5   3 S 6   4 N 7   4 S 8   5 N 4
}

# Channel sizing
# A channel is sized for its reader at channel_density after growth, within the
# plan's range. What the channel's rows can't hold spills into the band at the
# channel's mouth.
set channel_density 0.70
set channel_min_width 18.0
set channel_max_width 22.0
set west_column_width 18.0
set east_region_min_width 15.0

# M5 over each SRAM, onto its M4 rails
# Back-to-back macros share their halos, and pdngen drops a strap that falls in
# a neighbour's halo, so both pairs must lie at least a halo inside the edges.
set grid_macro_m5 {0.12 0.072 5.4 1.4}
