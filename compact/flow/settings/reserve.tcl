# West input margin

# The derivative carries no revision B, so the flow holds no keep-stage reserve.
# It times the west inputs 15 ps inside their budget instead, from placement to the
# timing ECO, because their slack follows the west registers' clock lateness
# against the mean, which each new tree resets. This bound is the flow's own and
# is not part of the sign-off constraints, and the final reports leave it out.
set west_input_margin 15
set west_input_budget 380
if {![info exists ::skip_reserve] && [llength [get_clocks -quiet core_clk]]} {
    set_input_delay {*}$::outside -max [expr {$west_input_budget + $west_input_margin}] \
        [get_ports {west_valid west_type west_last west_keep[*] west_data[*]}]
}
