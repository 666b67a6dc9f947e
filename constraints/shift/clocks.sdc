# Clocks in shift mode

# Create scan_clk once, so that the file can be sourced again after the tree is built
if {![llength [get_clocks -quiet scan_clk]]} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
