# Flip-chip bump sites

# Each rail has a bump every 50 um in x and y. The two rails are staggered by
# half a pitch in both axes, and the pattern is centred on the die, so every
# site is the die centre plus the rail's offset plus whole pitches.
set bump_pitch 50.0
set bump_pad 16.0
set bump_offset {VDD {25.0 25.0} VSS {0.0 0.0}}
