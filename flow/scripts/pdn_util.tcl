# Power grid procedures for both levels
source [file join [file dirname [info script]] reserved_tracks.tcl]

proc connect_supplies { } {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Metal1 rails, a narrow Metal4 stripe under each TopMetal1 strap that ties
# every rail it crosses, and the TopMetal1 straps. The stacks from Metal4 to
# TopMetal1 come later (add_strap_stacks), since they may stand only
# between reserved tracks.
proc add_core_straps { grid args } {
  set pitch $::env(PDN_STRAP_PITCH)
  set offset $::env(PDN_STRAP_OFFSET)
  set strap_width $::env(PDN_STRAP_WIDTH)
  set stripe_width $::env(PDN_STRIPE_WIDTH)
  set half_pitch [expr { $pitch / 2.0 }]

  add_pdn_stripe -grid $grid -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
  # pdngen takes the offset to a strap's centre line, so one offset centres
  # the stripe under its strap.
  add_pdn_stripe -grid $grid -layer Metal4 -width $stripe_width -pitch $pitch \
    -offset $offset -spacing [expr { $half_pitch - $stripe_width }]
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $strap_width -pitch $pitch \
    -offset $offset -spacing [expr { $half_pitch - $strap_width }] {*}$args
  add_pdn_connect -grid $grid -layers {Metal1 Metal4}
}

# Metal5 straps over each memory, across its Metal4 supply pins and up to
# the TopMetal1 straps. Each strap is centred between two reserved tracks.
# pdngen measures the offset from the memory's edge, so all memories of one
# master must stand at the same place against the reserved tracks.
proc add_memory_grids { masters } {
  set block [ord::get_db_block]
  set width $::env(PDN_MEMORY_STRAP_WIDTH)
  set pitch $::env(PDN_MEMORY_STRAP_PITCH)
  set track_pitch [reserved_track_pitch $block]
  # the straps of a pair stand four reserved-track periods apart
  set pair_gap [expr { 4 * [ord::dbu_to_microns $track_pitch] - $width }]
  foreach master $masters {
    set offsets {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] != $master } {
        continue
      }
      # first strap whole over the memory
      set y_min [[$inst getBBox] yMin]
      set centre [reserved_gap_centre $block $y_min]
      while { $centre < $y_min + [ord::microns_to_dbu $width] } {
        incr centre $track_pitch
      }
      lappend offsets [expr { $centre - $y_min }]
    }
    set offsets [lsort -unique $offsets]
    if { [llength $offsets] != 1 } {
      utl::error FLW 924 "The memories $master stand at [llength $offsets] places against\
        the reserved tracks; their straps need one."
    }
    define_pdn_grid -name memory_$master -macro -cells "^$master\$" -grid_over_boundary
    add_pdn_stripe -grid memory_$master -layer Metal5 -width $width -pitch $pitch \
      -offset [ord::dbu_to_microns [lindex $offsets 0]] -spacing $pair_gap
    add_pdn_connect -grid memory_$master -layers {Metal4 Metal5}
    add_pdn_connect -grid memory_$master -layers {Metal5 TopMetal1}
  }
}

# Via stacks from each Metal4 stripe up to its TopMetal1 strap, one every
# PDN_STACK_PITCH, each centred between two reserved Metal5 tracks so that
# its Metal5 pad keeps its spacing to both.
proc add_strap_stacks { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set top_metal1 [$tech findLayer TopMetal1]
  set via4 [$tech findVia Via4_XX]
  set top_via1 [$tech findVia TopVia1EWNS]
  set stack_pitch [ord::microns_to_dbu $::env(PDN_STACK_PITCH)]
  set track_pitch [reserved_track_pitch $block]
  if { $stack_pitch % $track_pitch != 0 } {
    utl::error FLW 920 "PDN_STACK_PITCH must be a multiple of the reserved-track pitch."
  }

  # Metal5 pad of one TopVia1 cut over three Via4 cuts in a row, each cut
  # enclosed as the technology LEF asks
  set cut_step [ord::microns_to_dbu 0.42]
  set pad_half_x [ord::microns_to_dbu 0.62]
  set pad_half_y [ord::microns_to_dbu 0.31]

  set total 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stripes {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        if { [$box getTechLayer] == $metal4 } {
          lappend stripes $box
        } elseif { [$box getTechLayer] == $top_metal1 } {
          lappend straps $box
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps {
      set x [expr { ([$strap xMin] + [$strap xMax]) / 2 }]
      foreach stripe $stripes {
        if { [$stripe xMin] > $x || [$stripe xMax] < $x } {
          continue
        }
        set low [expr { max([$strap yMin], [$stripe yMin]) + $pad_half_y }]
        set high [expr { min([$strap yMax], [$stripe yMax]) - $pad_half_y }]
        set y [reserved_gap_centre $block [snap_up_dbu $low $stack_pitch]]
        if { $y - $track_pitch >= $low } {
          set y [expr { $y - $track_pitch }]
        }
        for { } { $y <= $high } { incr y $stack_pitch } {
          odb::dbSBox_create $swire $metal5 \
            [expr { $x - $pad_half_x }] [expr { $y - $pad_half_y }] \
            [expr { $x + $pad_half_x }] [expr { $y + $pad_half_y }] STRIPE
          foreach dx [list -$cut_step 0 $cut_step] {
            odb::dbSBox_create $swire $via4 [expr { $x + $dx }] $y STRIPE
          }
          odb::dbSBox_create $swire $top_via1 $x $y STRIPE
          incr total
        }
      }
    }
  }
  utl::info FLW 921 "Added $total via stacks from Metal4 to TopMetal1."
}

# No supply shape may come nearer a reserved track than the spacing that
# its width asks for; stop the flow if one does.
proc check_reserved_tracks { } {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set half_track [expr { [$metal5 getWidth] / 2 }]
  set pitch [reserved_track_pitch $block]
  set bad 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          # every via of the grid is symmetric about its origin
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
          set spans {}
          foreach via_box [$via getBoxes] {
            if { [$via_box getTechLayer] == $metal5 } {
              lappend spans [list [expr { $y + [$via_box yMin] }] \
                [expr { $y + [$via_box yMax] }] [$via_box getDX]]
            }
          }
        } elseif { [$box getTechLayer] == $metal5 } {
          set spans [list [list [$box yMin] [$box yMax] [$box getDX]]]
        } else {
          continue
        }
        foreach span $spans {
          lassign $span y_min y_max length
          set clearance [expr { $half_track \
            + [$metal5 getSpacing [expr { $y_max - $y_min }] $length] }]
          set track [expr { (($y_max + $clearance - 1) / $pitch) * $pitch }]
          if { $track > $y_min - $clearance } {
            incr bad
          }
        }
      }
    }
  }
  if { $bad > 0 } {
    utl::error FLW 922 "$bad supply shapes on Metal5 come too near a reserved track."
  }
  utl::info FLW 923 "Every supply shape on Metal5 keeps its spacing to the reserved tracks."
}

proc snap_up_dbu { value grid } {
  return [expr { (($value + $grid - 1) / $grid) * $grid }]
}
