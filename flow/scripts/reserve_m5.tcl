# Reserved Metal5 tracks, blocked over the whole die
source [file join [file dirname [info script]] reserved_tracks.tcl]

# Each reserved track gets an obstruction as wide as a minimum wire, so no
# later wire or via pad can touch it and the router keeps its spacing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set die [$block getDieArea]
set half_width [expr { [$metal5 getWidth] / 2 }]

set count 0
foreach y [reserved_track_positions $block] {
  odb::dbObstruction_create $block $metal5 \
    [$die xMin] [expr { $y - $half_width }] [$die xMax] [expr { $y + $half_width }]
  incr count
}
utl::info FLW 901 "Reserved $count Metal5 tracks, one in [reserved_track_period] from y = 0."
