# ROUTING TRACKS
# The cells' pins sit on a 0.48 um grid across and 0.42 um up; the kit's layer
# pitches miss it, so every signal layer gets both pitches from the die origin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
