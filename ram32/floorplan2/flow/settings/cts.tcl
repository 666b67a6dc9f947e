# Clock tree settings, floorplan 2 of the 256x32-memory derivative

source base/ram32/flow/settings/cts.tcl

# Chain ends
# With the logic held in the channels and the west interface beside its pins,
# the west column holds only chain 0's end flops (spares at its corners) and the
# west port leaves. In trial 12's tree no ungated leaf lay within 30 um of them,
# and they stayed +64.5 and +75.1 ps from the mean (limit 47.2). A chain end may
# therefore also move to a port leaf, and the reach covers the west port leaves
# from the column's corners.
set port_move_reach 60.0
