# ocg functional mode, derivative on 256x32 memories
# Only the derate file, which names the macro, is the derivative's own. The rest
# are revision A's, read from constraints/func of the repository when this file
# is read from ram32/.
set mode_dir [file dirname [info script]]
proc mode_file {name} {
    global mode_dir
    if {[file exists $mode_dir/$name]} {
        return $mode_dir/$name
    }
    return [file join $mode_dir .. .. .. constraints func $name]
}

source [mode_file test.sdc]
source [mode_file clocks.sdc]
source [mode_file derate.sdc]
source [mode_file electrical.sdc]

# Count port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

source [mode_file reset.sdc]
source [mode_file west.sdc]
source [mode_file east.sdc]
source [mode_file scan.sdc]
