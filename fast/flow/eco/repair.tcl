../../../lp/flow/eco/repair.tcl