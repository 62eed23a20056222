# Clock cells on the trunks moved clear of the Metal4 supply stripes
source [file join [file dirname [info script]] clock_util.tcl]

# A trunk pin under a stripe can only be reached from a free Metal4 track
# beside it, over a Metal3 jog longer than pin access allows. Each cell with
# such a pin moves by the fewest whole sites that give all its trunk pins
# this clearance to every stripe. The moved cells are fixed while the
# legalizer clears room round them, or it would put them back.
proc clear_trunk_pins { clearance } {
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set margin [ord::microns_to_dbu $clearance]

  set stripes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] == $metal4 && [$box getDY] > [$box getDX] } {
          lappend stripes [list [expr { [$box xMin] - $margin }] [expr { [$box xMax] + $margin }] \
            [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Trunk pins by cell
  set pins [dict create]
  foreach name [clock_trunk_nets $block] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isBlock] && ![$inst isFixed] } {
        dict lappend pins [$inst getName] $iterm
      }
    }
  }

  set moved {}
  set taken {}
  dict for {name iterms} $pins {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set shift [trunk_pin_shift $iterms $stripes $site]
    if { $shift == 0 } {
      continue
    }
    # the fewest sites that clear the pins, into a row and onto no other
    # moved cell, searched outwards
    set found ""
    for { set sites 1 } { $sites <= 24 && $found == "" } { incr sites } {
      foreach step [list [expr { -$sites * $site }] [expr { $sites * $site }]] {
        set x_min [expr { [$box xMin] + $step }]
        set x_max [expr { [$box xMax] + $step }]
        if { [trunk_pin_shift $iterms $stripes $site $step] == 0 \
            && [inside_row $segments [$box yMin] $x_min $x_max] \
            && ![overlaps $taken $x_min [$box yMin] $x_max [$box yMax]] } {
          set found $step
          break
        }
      }
    }
    if { $found == "" } {
      utl::warn FLW 977 "No place clear of the Metal4 stripes for $name within 24 sites."
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $found }] $y
    $inst setPlacementStatus FIRM
    lappend moved $inst
    lappend taken [list [expr { [$box xMin] + $found }] [$box yMin] \
      [expr { [$box xMax] + $found }] [$box yMax]]
  }

  if { [llength $moved] > 0 } {
    detailed_placement
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }
  }
  utl::info FLW 976 "Moved [llength $moved] clock cells to keep their trunk pins clear of the\
    Metal4 stripes."
}

# Nonzero when a pin, moved by offset, comes within a stripe's span
proc trunk_pin_shift { iterms stripes site { offset 0 } } {
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    foreach stripe $stripes {
      lassign $stripe x_min x_max y_min y_max
      if { [$pin xMax] + $offset > $x_min && [$pin xMin] + $offset < $x_max \
          && [$pin yMax] > $y_min && [$pin yMin] < $y_max } {
        return 1
      }
    }
  }
  return 0
}

proc inside_row { segments y x_min x_max } {
  if { ![dict exists $segments $y] } {
    return 0
  }
  foreach segment [dict get $segments $y] {
    lassign $segment row_min row_max
    if { $x_min >= $row_min && $x_max <= $row_max } {
      return 1
    }
  }
  return 0
}

proc overlaps { boxes x_min y_min x_max y_max } {
  foreach box $boxes {
    lassign $box other_x_min other_y_min other_x_max other_y_max
    if { $x_min < $other_x_max && $other_x_min < $x_max \
        && $y_min < $other_y_max && $other_y_min < $y_max } {
      return 1
    }
  }
  return 0
}
