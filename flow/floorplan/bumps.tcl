# Flip-chip bump sites

# Each rail has a bump every 50 um in x and y. The two rails are staggered by
# half a pitch in both axes, and the pattern is centred on the die, so every
# site is the die centre plus the rail's offset plus whole pitches. This phase
# gives VDD ten sites and VSS twelve on the outline.
set bump_pitch 50.0
set bump_pad 16.0
set bump_offset {VDD {0.0 25.0} VSS {25.0 0.0}}

# Feed points under each pad
# A pad is modelled by points on every top strap of its rail that it covers,
# each a 1.6 um square, spread over the pad's height.
set feed_offsets {-6.0 -3.0 0.0 3.0 6.0}
set feed_size 1.6
