# Placement settings, floorplan 2 of the 256x32-memory derivative

source base/ram32/flow/settings/place.tcl

# Reader registers
# Global placement pulls a reader's leaf FIFO, 43% of its registers, towards the
# level-2 node, and the rest of the reader follows it out of the channel. With
# the FIFO held, the word buffer and the tile settings leave for the emptier west
# column and east region, and tile registers pulled back after placement leave
# their logic outside. Before global placement each word bit's entries are fixed
# in the row beside its read pin, the FIFO in the band at the mouth, the tile
# settings in every third channel row of reader_tile_span um from the band, and
# the candidates between the word buffer's faces near the band.
set reader_word_bits 64
set reader_fifo_control {leaf_count ring_read ring_write}
set reader_tile_registers {enable z_min z_max y_min y_max x_min x_max z_below z_above y_below y_above x_below x_above next_word stop_word tile_keys}
set reader_tile_span {17.0 40.0}
set reader_candidate_registers {c_key c_z_under c_z_over c_y_under c_y_over c_low c_mid c_high c_bound c_end gap1_held gap2_held}
set reader_candidate_span {0.5 8.5}
set reader_candidate_margin 4.4
