# Placement settings, floorplan 2 of the 256x32-memory derivative

source base/ram32/flow/settings/place.tcl

# Global placement
# A reader takes 590.6 um2 after growth and its channel and 10 um mouth
# 1,040 um2, so it fits there only at a density of 0.57 or more, while global
# placement spread at 0.45: in trial 11 14 to 23% of each reader's first-level
# logic lay outside its channel and mouth, reader 8's word-buffer multiplexers
# 17 um from their registers, across the high half. At the channel's own 0.70
# (trial 12) the leaf FIFO's logic packed the mouths and the band's hottest M2
# window read 94.7%. The target is 0.60, the first step of 0.05 above the
# reader's bound.
set place_density 0.60

# West interface registers
# Above 0.45 the west interface followed its loads out of the nearly empty west
# column, to x 92 um at 0.70, 80 um from its pins, and the west compare fell to
# +5.7 ps with ideal clocks (at least 15). Its registers are fixed before global
# placement in every other row of the west column beside the west pins, so that
# the compare cone between them stays at the die edge.
set west_register_pattern {^u_west_if\..*_reg$}

# Reader registers
# Global placement pulls a reader's leaf FIFO, 43% of its registers, towards the
# level-2 node, and the rest of the reader follows it out of the channel. Held in
# the band at the mouth, the FIFOs of a column left the band's east-west wires
# 7 um and global routing overflowed there. Before global placement each word
# bit's entries are therefore fixed in the row beside its read pin, and the leaf
# FIFO (head nearest the band), the candidates and the tile settings in the
# channel at the spans given, measured from the band, the first two clear of
# the word buffer's faces. With the FIFO in the rows 0 to 16.5 um from the band,
# those rows filled to 89 to 91% at 0.60 and its ring's nets crowded the band's
# hottest M2 window (90.1%, trial 14), so the FIFO takes 0 to 22 um (trial 15).
set reader_word_bits 64
set reader_face_margin 4.4
set reader_fifo_registers {leaf_head ring leaf_count ring_read ring_write}
set reader_fifo_span {0.0 22.0}
set reader_candidate_registers {c_key c_z_under c_z_over c_y_under c_y_over c_low c_mid c_high c_bound c_end gap1_held gap2_held}
set reader_candidate_span {22.0 27.0}
set reader_tile_registers {enable z_min z_max y_min y_max x_min x_max z_below z_above y_below y_above x_below x_above next_word stop_word tile_keys}
set reader_tile_span {28.0 42.0}
