# Where the reserved Metal5 tracks are

# Every fourth Metal5 track, counted from the die's origin
proc reserved_track_period { } {
  return 4
}

proc reserved_track_pitch { block } {
  set metal5 [[[$block getDb] getTech] findLayer Metal5]
  return [expr { [$metal5 getPitchY] * [reserved_track_period] }]
}

proc reserved_track_positions { block } {
  set die [$block getDieArea]
  set pitch [reserved_track_pitch $block]
  set positions {}
  for { set y 0 } { $y <= [$die yMax] } { incr y $pitch } {
    if { $y >= [$die yMin] } {
      lappend positions $y
    }
  }
  return $positions
}

# Centre of the free band between two reserved tracks above y, in DBU
proc reserved_gap_centre { block y } {
  set pitch [reserved_track_pitch $block]
  set below [expr { ($y / $pitch) * $pitch }]
  return [expr { $below + $pitch / 2 }]
}
