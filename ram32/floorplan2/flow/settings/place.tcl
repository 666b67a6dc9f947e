# Placement settings, floorplan 2 of the 256x32-memory derivative

source base/ram32/flow/settings/place.tcl

# Reader registers
# Global placement pulls a reader's leaf FIFO, 43% of its registers, towards the
# level-2 node, and the rest of the reader follows it out of the channel. Held in
# the band at the mouth, the FIFOs of a column left the band's east-west wires
# 7 um and global routing overflowed there. Before global placement each word
# bit's entries are therefore fixed in the row beside its read pin, and the leaf
# FIFO (head nearest the band), the candidates and the tile settings in the
# channel at the spans given, measured from the band, the first two clear of
# the word buffer's faces.
set reader_word_bits 64
set reader_face_margin 4.4
set reader_fifo_registers {leaf_head ring leaf_count ring_read ring_write}
set reader_fifo_span {0.0 16.5}
set reader_candidate_registers {c_key c_z_under c_z_over c_y_under c_y_over c_low c_mid c_high c_bound c_end gap1_held gap2_held}
set reader_candidate_span {16.5 21.5}
set reader_tile_registers {enable z_min z_max y_min y_max x_min x_max z_below z_above y_below y_above x_below x_above next_word stop_word tile_keys}
set reader_tile_span {22.0 40.0}
