# Spare cells for metal-only changes, spread over the rows before the scan chains are stitched
source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set site [site_width]

proc signal_pin_count { master } {
  set count 0
  foreach mterm [$master getMTerms] {
    if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
      incr count
    }
  }
  return $count
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 943 "The spare cells name $name, which the libraries do not hold."
  }
  return $master
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 944 "The spare flops need the port $name, which the design does not have."
  }
  return [$bterm getNet]
}

# One group: a low tie, the spare cells in the order given, a high tie. A
# cell with five or more signal pins keeps a free site on each side, as the
# padding rule asks.
lassign $::env(SPARE_TIES) tie_low tie_high
set tie_low [find_master $tie_low]
set tie_high [find_master $tie_high]
set members [list $tie_low]
foreach name $::env(SPARE_CELLS) {
  lappend members [find_master $name]
}
lappend members $tie_high
set offsets {}
set x 0
foreach master $members {
  set padded [expr { [signal_pin_count $master] >= 5 }]
  if { $padded } {
    incr x $site
  }
  lappend offsets $x
  incr x [$master getWidth]
  if { $padded } {
    incr x $site
  }
}
set group_width $x

# Groups for the share of the level's cells
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && [lsearch -exact {CORE_SPACER CORE_WELLTAP} [$master getType]] < 0 } {
    incr cells
  }
}
set spares_per_group [llength $::env(SPARE_CELLS)]
set wanted [expr { int(ceil($::env(SPARE_SHARE) * $cells / $spares_per_group)) }]

# Free row spans: the rows as cut round the macros, less the placement
# blockages and any cell that is already fixed
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blocked $blockages {
    lassign $blocked b_x_min b_y_min b_x_max b_y_max
    if { $b_y_min >= [$box yMax] || $b_y_max <= [$box yMin] } {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span x_min x_max
      if { $b_x_max <= $x_min || $b_x_min >= $x_max } {
        lappend cut $span
        continue
      }
      if { $b_x_min > $x_min } {
        lappend cut [list $x_min $b_x_min]
      }
      if { $b_x_max < $x_max } {
        lappend cut [list $b_x_max $x_max]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span x_min x_max
    set row_area [expr { $row_area + double($x_max - $x_min) * [$box dy] }]
    lappend rows [list [$box yMin] [$box yMax] $x_min $x_max [$row getOrient] [$box xMin]]
  }
}
if { [llength $rows] == 0 } {
  utl::error FLW 945 "The spare cells find no free row."
}

# A group's place for a point of the lattice: the row span under the point,
# with the group centred on it, on the sites and inside the span
proc group_place { rows x y width site } {
  foreach row $rows {
    lassign $row y_min y_max x_min x_max orient origin
    if { $y < $y_min || $y >= $y_max || $x < $x_min || $x >= $x_max } {
      continue
    }
    if { $x_max - $x_min < $width } {
      return {}
    }
    set left [expr { $origin + [snap_down [expr { $x - $width / 2 - $origin }] $site] }]
    set left [expr { max($left, $origin + [snap_up [expr { $x_min - $origin }] $site]) }]
    set left [expr { min($left, $origin + [snap_down [expr { $x_max - $width - $origin }] $site]) }]
    if { $left < $x_min } {
      return {}
    }
    return [list $left $y_min $orient]
  }
  return {}
}

proc overlaps { place places width } {
  lassign $place left y
  foreach other $places {
    lassign $other other_left other_y
    if { $other_y == $y && abs($other_left - $left) < $width } {
      return 1
    }
  }
  return 0
}

# Places on a square lattice with the given step over the core, alternate
# lines offset by half a step
proc lattice_places { core rows step width site } {
  set places {}
  set line 0
  for { set y [expr { [$core yMin] + $step / 2 }] } { $y < [$core yMax] } { set y [expr { $y + $step }] } {
    set shift [expr { ($line % 2) * $step / 2 }]
    for { set x [expr { [$core xMin] + $step / 4 + $shift }] } { $x < [$core xMax] } { set x [expr { $x + $step }] } {
      set place [group_place $rows [expr { int($x) }] [expr { int($y) }] $width $site]
      if { $place != {} && ![overlaps $place $places $width] } {
        lappend places $place
      }
    }
    incr line
  }
  return $places
}

# The coarsest lattice that holds the groups wanted, starting from one point
# for each group's share of the free area; a surplus of points is thinned
# evenly along the lattice.
set core [$block getCoreArea]
set step [expr { sqrt($row_area / $wanted) }]
set places [lattice_places $core $rows $step $group_width $site]
if { [llength $places] >= $wanted } {
  while { 1 } {
    set coarser [lattice_places $core $rows [expr { $step * 1.01 }] $group_width $site]
    if { [llength $coarser] < $wanted } {
      break
    }
    set step [expr { $step * 1.01 }]
    set places $coarser
  }
} else {
  for { set attempt 0 } { $attempt < 100 && [llength $places] < $wanted } { incr attempt } {
    set step [expr { $step / 1.01 }]
    set places [lattice_places $core $rows $step $group_width $site]
  }
}
if { [llength $places] < $wanted } {
  utl::error FLW 946 "The spare cells find room for [llength $places] groups of $wanted."
}
set total [llength $places]
set thinned {}
for { set k 0 } { $k < $wanted } { incr k } {
  lappend thinned [lindex $places [expr { ($k * $total + $total / 2) / $wanted }]]
}
set places $thinned

# Groups, fixed in place. The flops are left free for the tree builder,
# which stops on a flop that may not be touched; every other spare cell
# and the tie nets are kept from repair.
set clock [port_net $block $::env(SPARE_CLOCK)]
set scan_enable [port_net $block scan_en]
set group 0
foreach place $places {
  lassign $place left y orient
  set prefix "spare_$group"
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  set used [dict create]
  foreach master $members offset $offsets {
    regsub {^sg13g2_} [$master getName] {} kind
    regsub {_[0-9]+$} $kind {} kind
    dict incr used $kind
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[dict get $used $kind]"]
    $inst setOrient $orient
    $inst setLocation [expr { $left + $offset }] $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && $master == $tie_low } {
        $iterm connect $low
      } elseif { [$iterm isOutputSignal] && $master == $tie_high } {
        $iterm connect $high
      }
    }

    # The kit allows a fanout of eight, so a NAND's inputs and a flop's reset
    # tie high and the others low.
    set flop [expr { [$inst findITerm CLK] != "NULL" }]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock }
        SCE { $iterm connect $scan_enable }
        SCD { }
        RESET_B { $iterm connect $high }
        default {
          if { [string match nand* $kind] } {
            $iterm connect $high
          } else {
            $iterm connect $low
          }
        }
      }
    }
    if { !$flop } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [list $low $high] {
    if { [llength [$net getITerms]] > 9 } {
      utl::error FLW 947 "[$net getName] drives [expr { [llength [$net getITerms]] - 1 }] pins, over eight."
    }
    $net setDoNotTouch 1
  }
  incr group
}
global_connect

utl::info FLW 948 [format "%d spare groups of %d cells and two ties, %.2f um each, for %d cells,\
  about %.0f um apart." $group $spares_per_group [ord::dbu_to_microns $group_width] $cells \
  [ord::dbu_to_microns [expr { int($step) }]]]
