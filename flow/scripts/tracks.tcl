# Routing tracks on the cells' own grid
# The platform's Metal5 tracks (0.48 um in y) would miss the reserved
# tracks, which are every fourth track of the cells' 0.42 um grid.
set site_width 0.48
set track_height 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_height
}

# Top metals as the technology LEF gives them
foreach layer {TopMetal1 TopMetal2} {
  make_tracks $layer
}
