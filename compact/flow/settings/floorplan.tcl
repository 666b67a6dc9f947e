# Floorplan settings of the compact-outline derivative
# Revision A's settings, amended where the derivative's plan differs (see Output
# coordinate generator specification, section Derivative: compact outline).

source base/flow/settings/floorplan.tcl

# Outline
# Revision A's netlist of the RTL freeze at 61.45% gave a core of 189.216 x
# 110.160 um and a die of 193.536 x 114.480 um (22,155.7 um2), which is held fixed.
# The die keeps revision A's height, so the west and east pins keep their offsets.
set core_utilization 0.6145
set core_aspect 0.582
set core_fixed_width 189.216
set core_fixed_height 110.160

# Channels
# Revision A's channel rule asks for about 58 um for channels A to D at this width,
# so every channel is set to 25.056 um by pinning the rule's range to one value.
# The columns keep revision A's widths, and each reader that its channel's rows
# can't hold spills into the band at the channel's mouth.
set channel_min_width 25.056
set channel_max_width 25.056
set column_width_range {14.0 25.0}

# Ranges of the plan check
set plan_start_utilization {0.60 0.63}
set plan_placed_utilization {0.62 0.70}
set plan_aspect {1.5 2.5}
