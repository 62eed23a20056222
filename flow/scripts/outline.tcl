# Die and core of both levels from the outline settings (flow/outline.mk)

# The kit's grid in nm: site, row, and the reserved Metal5 tracks (every
# fourth 0.42 um track). A partition stands on their common multiple.
set site 480
set row 3780
set reserved_pitch 1680

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}
set partition_grid [expr { $row * $reserved_pitch / [gcd $row $reserved_pitch] }]

proc fail { text } {
  puts "error: $text"
  exit 1
}

proc nm { name value } {
  if { ![string is double -strict $value] || $value <= 0 } {
    fail "$name is '$value', not a length in um"
  }
  return [expr { round($value * 1000.0) }]
}

proc on_grid { name value grid } {
  if { $value % $grid != 0 } {
    set below [expr { ($value / $grid) * $grid }]
    fail [format "%s of %.3f um is off the %.2f um grid (%.2f or %.2f um)" $name \
      [expr { $value / 1000.0 }] [expr { $grid / 1000.0 }] \
      [expr { $below / 1000.0 }] [expr { ($below + $grid) / 1000.0 }]]
  }
}

proc um { values } {
  set text {}
  foreach value $values {
    lappend text [format %.2f [expr { $value / 1000.0 }]]
  }
  return [join $text]
}

if { [llength $argv] != 6 } {
  fail "expected six arguments, got [llength $argv]"
}
lassign $argv width height channel band partition_margins top_margins
set width [nm "partition width" $width]
set height [nm "partition height" $height]
set channel [nm "channel width" $channel]
set band [nm "band height" $band]
lassign $partition_margins partition_sides partition_south partition_north
lassign $top_margins top_sides top_south top_north
foreach count [concat $partition_margins $top_margins] {
  if { ![string is integer -strict $count] || $count < 0 } {
    fail "margins are counted in whole sites and rows, not '$count'"
  }
}

# Partition: the die on the sites and on the partition grid, so that its rows
# and reserved tracks line up with the top's
on_grid "partition width" $width $site
on_grid "partition height" $height $partition_grid
set partition_core [list [expr { $partition_sides * $site }] [expr { $partition_south * $row }] \
  [expr { $width - $partition_sides * $site }] [expr { $height - $partition_north * $row }]]

# Top: four partitions and three channels fill the core's width, and the
# band takes the rows above the partitions
on_grid "channel width" $channel $site
on_grid "band height" $band $row
set core_x [expr { $top_sides * $site }]
set core_y [expr { $top_south * $row }]
on_grid "top core's south edge" $core_y $partition_grid
set core_width [expr { 4 * $width + 3 * $channel }]
set core_height [expr { $height + $band }]
set top_core [list $core_x $core_y [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]
set top_die [list 0 0 [expr { $core_width + 2 * $core_x }] \
  [expr { $core_y + $core_height + $top_north * $row }]]

puts "[um [list 0 0 $width $height]] [um $partition_core] [um $top_die] [um $top_core]"
