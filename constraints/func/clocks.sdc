# Clocks in functional mode

# Create core_clk once, so that the file can be sourced again after the tree is built
if {![llength [get_clocks -quiet core_clk]]} {
    create_clock -name core_clk -period 943 [get_ports core_clk]
}
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
