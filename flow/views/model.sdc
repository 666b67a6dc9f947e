# ocg functional mode for the timing views

# Read the mode without port drivers and loads
# write_timing_model adds the driving cell of core_clk into every arc of the view,
# and it adds the load that the SDC sets on an output to every load of that pin's
# tables, so both are left out.
foreach command {set_driving_cell set_load} {
    rename $command views_$command
    proc $command {args} {}
}
source constraints/func/ocg.sdc
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename views_$command $command
}
