# Clocks in functional mode, 1.25 GHz speed grade

# Create core_clk once, so that the file can be sourced again after the tree is built
if {![llength [get_clocks -quiet core_clk]]} {
    create_clock -name core_clk -period 800 [get_ports core_clk]
}
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
