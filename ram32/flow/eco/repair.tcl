../../../fast/flow/eco/repair.tcl