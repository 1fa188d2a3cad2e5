# Routing tracks for both levels
#
# M6 on a 12 nm offset, and with RESERVE_M6_TRACKS=1 every third M6 track
# left to the level above.

# M1 to M5 as the technology defines them
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# M6 horizontal tracks
# At a 12 nm offset, M4 (48 nm pitch) and M6 (64 nm) share their mirror
# axes every 96 nm, so a partition flipped about X keeps both on the top's
# grid. The tracks at 12 + 192k nm are the ones a partition leaves free.
if {[info exists ::env(RESERVE_M6_TRACKS)] && $::env(RESERVE_M6_TRACKS)} {
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.076 -y_pitch 0.192
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.140 -y_pitch 0.192
} else {
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
}

# M7 and above
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
