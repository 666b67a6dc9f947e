# Clock tree settings, 1.25 GHz speed grade

source base/flow/settings/cts.tcl

# Tree buffers
# SLVT buffers shorten the insertion, and with it the derate that every path
# whose branches part near the root pays, for about a hundred cells.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL

# Port-register leaves
# The west and east port registers are taken off the tree and clocked from
# compact leaves of their own, each side from one driver on the tap and of the
# size that meet its aim at the slow corner. The west side's earliest register is
# aimed just after the mean, since every picosecond early comes off the west
# input paths, and the east side's mean at the mean.
set port_leaf_ports {west_* east_*}
set port_leaf_buffer BUFx12_ASAP7_75t_SL
set port_leaf_drivers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set port_leaf_size 24
set port_leaf_aim {west {low 4.0} east {mean 0.0}}

# Chain ends
# A chain's first or last flop further than port_move_bound from the mean after
# the tree moves to a leaf within port_move_reach behind the same gate.
set port_move_bound 15.0
set port_move_reach 30.0

# Far chain ends
# spare_092_sdfhx1_13 in the west corner reaches only the leaves at the far end of
# clknet_4_5_0_clock_regs, 90 um from their driver, at +41 to +47 ps at SS. The
# nearest leaf near the mean, clknet_leaf_2_clock_regs at +5.8 ps, is 57.5 um away.
# A chain end left more than port_move_far_bound off the mean looks that far.
set port_move_far_bound 30.0
set port_move_far_reach 60.0

# West inputs whose nets up to the first fork take no hold delay
set west_compare_ports {west_valid west_type west_last west_keep[*] west_data[*]}
set west_hold_buffer BUFx2_ASAP7_75t_R
