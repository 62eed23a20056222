# Trunk pins reached over a long jog below Metal4, mended after routing
source [file join [file dirname [info script]] clock_util.tcl]

# Another trunk passing over a pin at double spacing leaves the pin's own
# net a Metal3 jog of three tracks. The cell of each such pin is moved by
# the length of its jog, towards it, and the nets of every cell that moved
# are routed again. A few rounds settle the last ones. A partition's pin
# cannot move, so its net is routed again with the layers below Metal4
# blocked round the pin, and the trunk comes down onto the pin on Metal4.
# A buffer whose input and output are both trunks keeps its jog wherever it
# moves, since its own two pins are too close for two drops at double
# spacing. It takes the next larger clock buffer instead, whose output pin
# reaches farther from its input.

# Wires below Metal4 on a trunk net, as {net iterm dx} for each that ends
# farther than limit from every pin of its net; dx runs from the nearest
# pin's centre to the far end of the wire
proc long_trunk_jogs { limit } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $limit]
  set jogs {}
  foreach name [clock_trunk_nets $block] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= 4 } {
          continue
        }
        set nearest [nearest_pin $net $shape]
        lassign $nearest iterm distance
        if { $iterm != "" && $distance > $reach } {
          set pin [$iterm getBBox]
          set centre [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
          set far [expr { abs([$shape xMin] - $centre) > abs([$shape xMax] - $centre) \
            ? [$shape xMin] : [$shape xMax] }]
          lappend jogs [list $net $iterm [expr { $far - $centre }]]
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
  }
  return $jogs
}

# The pin of a net nearest a shape, and how far the shape reaches past it
proc nearest_pin { net shape } {
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set distance [expr { max([$pin xMin] - [$shape xMin], [$shape xMax] - [$pin xMax], \
      [$pin yMin] - [$shape yMin], [$shape yMax] - [$pin yMax], 0) }]
    if { $best == "" || $distance < $best_distance } {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A cell moved onto one that legalization may not move (the root clock gate,
# a macro or another moved cell) would stay overlapping it, so such a jog is
# left as it is.
proc lands_on_fixed_cell { block inst x y } {
  set master [$inst getMaster]
  set x_max [expr { $x + [$master getWidth] }]
  set y_max [expr { $y + [$master getHeight] }]
  foreach other [$block getInsts] {
    if { $other == $inst || [$other getPlacementStatus] ni {FIRM FIXED LOCKED COVER} } {
      continue
    }
    set box [$other getBBox]
    if { [$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y } {
      return 1
    }
  }
  return 0
}

# Obstructions on the routing layers below Metal4 over a pin and the given
# margin round it
proc block_below_trunk_layers { block iterm margin } {
  set pin [$iterm getBBox]
  set obstructions {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] >= 4 } {
      continue
    }
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr { [$pin xMin] - $margin }] [expr { [$pin yMin] - $margin }] \
      [expr { [$pin xMax] + $margin }] [expr { [$pin yMax] + $margin }]]
  }
  return $obstructions
}

# The next larger master of CLOCK_BUFFERS, or none
proc larger_clock_buffer { master } {
  set names $::env(CLOCK_BUFFERS)
  set index [lsearch -exact $names [$master getName]]
  if { $index < 0 || $index + 1 >= [llength $names] } {
    return NULL
  }
  return [[ord::get_db] findMaster [lindex $names [expr { $index + 1 }]]]
}

proc mend_trunk_access { limit rounds } {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set jogs [long_trunk_jogs $limit]
    utl::info FLW 978 "Round $round: [llength $jogs] trunk wires below Metal4 end over $limit um\
      from their pins."
    if { [llength $jogs] == 0 } {
      return
    }

    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [$inst getLocation]
    }
    set trunks [clock_trunk_nets $block]
    global_route -start_incremental
    set moved {}
    set resized {}
    set obstructions {}
    set pinned [dict create]
    foreach jog $jogs {
      lassign $jog net iterm dx
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        if { ![dict exists $pinned [$net getName]] } {
          lappend obstructions {*}[block_below_trunk_layers $block $iterm \
            [expr { 2 * [ord::microns_to_dbu $limit] }]]
          # Reconnecting the pin marks the net for the global router.
          $iterm disconnect
          $iterm connect $net
          dict set pinned [$net getName] $net
        }
        continue
      }
      if { [lsearch -exact $moved $inst] >= 0 || [lsearch -exact $resized $inst] >= 0 } {
        continue
      }
      set master [$inst getMaster]
      if { [is_buffer_like $master] && [lsearch -exact $trunks [[input_net $inst] getName]] >= 0 \
          && [lsearch -exact $trunks [[output_net $inst] getName]] >= 0 } {
        set larger [larger_clock_buffer $master]
        if { $larger != "NULL" } {
          $inst swapMaster $larger
          lappend resized $inst
          continue
        }
      }
      set sites [expr { int(ceil(abs(double($dx)) / $site)) }]
      lassign [$inst getLocation] x y
      set to_x [expr { $x + ($dx < 0 ? -$sites : $sites) * $site }]
      if { [lands_on_fixed_cell $block $inst $to_x $y] } {
        continue
      }
      $inst setLocation $to_x $y
      $inst setPlacementStatus FIRM
      lappend moved $inst
    }
    detailed_placement
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }

    # Every net of a cell that moved or was resized loses its wires and is
    # routed again.
    set nets $pinned
    foreach inst [$block getInsts] {
      if { [dict exists $before [$inst getName]] \
          && [dict get $before [$inst getName]] == [$inst getLocation] \
          && [lsearch -exact $resized $inst] < 0 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 979 "Moved [llength $moved] clock cells and resized [llength $resized], routing\
      [dict size $nets] nets again, [dict size $pinned] of them with the layers below Metal4 blocked\
      at a partition pin."
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set left [llength [long_trunk_jogs $limit]]
  if { $left > 0 } {
    utl::warn FLW 975 "$left trunk wires below Metal4 still end over $limit um from their pins."
  }
}

mend_trunk_access $::env(TRUNK_PIN_ACCESS) 5
