# Placement settings, derivative on 256x32 memories

source base/flow/settings/place.tcl

# Reader spill
# The plan check holds this share of each reader's named cells to its channel
# and the band in front of its mouth.
set channel_mouth_depth 10.0
set channel_reader_share 0.9
