# ocg scan shift mode
set mode_dir [file dirname [info script]]

source $mode_dir/test.sdc
source $mode_dir/clocks.sdc
source $mode_dir/derate.sdc
source $mode_dir/electrical.sdc

# Count port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

source $mode_dir/ports.sdc
