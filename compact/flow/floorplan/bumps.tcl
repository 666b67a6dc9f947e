# Flip-chip bump sites

# Each rail has a bump every 50 um in x and y. The two rails are staggered by
# half a pitch in both axes, so every site is the die centre plus the rail's
# offset plus whole pitches.
# The chip may set the block at any phase of its pattern, so the sites sit at the
# worst one on this outline: VDD keeps six and its drop at floorplan peaks at 1.94%.
set bump_pitch 50.0
set bump_pad 16.0
set bump_offset {VDD {3.0 42.0} VSS {28.0 17.0}}

# Feed points under each pad
# A pad is modelled by points on every top strap of its rail that it covers,
# each a 1.6 um square, spread over the pad's height.
set feed_offsets {-6.0 -3.0 0.0 3.0 6.0}
set feed_size 1.6
