# Manufacturability rules: clock trunks, placement padding, reserved Metal5 tracks

# Settings
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set level [setting CHECK_LEVEL]
set def_file [setting CHECK_DEF]
set lef_files [setting CHECK_LEFS]
set stage [setting CHECK_STAGE]
set report_file [setting CHECK_REPORT]
set print_limit [setting CHECK_PRINT_LIMIT 50]
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set track_script [setting CHECK_RESERVED_TRACKS_TCL \
  [file join $project_dir flow scripts reserved_tracks.tcl]]
set trunk_rule_name [setting CHECK_TRUNK_NDR]
set partition_masters [setting CHECK_PARTITIONS irx_fbank]
switch -- $level {
  fbank { set clock_roots [setting CHECK_CLOCKS clk_core] }
  top { set clock_roots [setting CHECK_CLOCKS {clk_core clk_adc hclk}] }
  default { set clock_roots [setting CHECK_CLOCKS] }
}

# The requirement: one Metal5 track in four is reserved.
set reserved_period 4
set trunk_layers {Metal4 Metal5}
# Wire below Metal4 on a trunk net is taken as pin access when it stays
# this close to a pin of the same net.
set pin_access_um 1.0

# Report
set rules {trunks padding reserved}
foreach rule $rules {
  set count($rule) 0
  set unchecked($rule) 0
}
set report_channel ""
if { $report_file != "" } {
  file mkdir [file dirname $report_file]
  set report_channel [open $report_file w]
}

proc say { line } {
  puts $line
  if { $::report_channel != "" } {
    puts $::report_channel $line
  }
}

proc violation { rule text } {
  incr ::count($rule)
  set line "$rule: $text"
  if { $::count($rule) <= $::print_limit } {
    puts $line
  } elseif { $::count($rule) == $::print_limit + 1 } {
    puts "$rule: further violations in the report only"
  }
  if { $::report_channel != "" } {
    puts $::report_channel $line
  }
}

# A rule that cannot be checked fails.
proc cannot_check { rule text } {
  set ::unchecked($rule) 1
  say "$rule: $text"
}

proc finish { status } {
  if { $::report_channel != "" } {
    close $::report_channel
  }
  exit $status
}

proc um { dbu } {
  return [format %.3f [expr { double($dbu) / $::dbu_per_um }]]
}

proc at { x y } {
  return "([um $x], [um $y])"
}

proc box_text { x_min y_min x_max y_max } {
  return "[at $x_min $y_min]-[at $x_max $y_max]"
}

# Layout, in OpenROAD's own database so that the flow's scripts can query it
proc load_layout { } {
  if { $::def_file == "" || $::lef_files == "" } {
    error "CHECK_DEF and CHECK_LEFS must name the layout and its LEF files"
  }
  foreach file [concat $::lef_files [list $::def_file]] {
    if { ![file readable $file] } {
      error "cannot read $file"
    }
  }
  foreach lef $::lef_files {
    read_lef $lef
  }
  read_def $::def_file
  return [ord::get_db_block]
}

if { [catch { set block [load_layout] } message] } {
  say "rules: $message"
  say "rules: FAIL (not checked)"
  finish 2
}
set tech [[$block getDb] getTech]
set dbu_per_um [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
say "rules: [$block getName] from $def_file, level '$level', stage '$stage'"

# Cell kinds, from the LEF pins
proc signal_mterms { master } {
  set found {}
  foreach mterm [$master getMTerms] {
    if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
      lappend found $mterm
    }
  }
  return $found
}

proc is_buffer_like { master } {
  if { [$master getType] != "CORE" } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [signal_mterms $master] {
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

proc is_clock_gate { master } {
  return [expr { [$master findMTerm CLK] != "NULL" && [$master findMTerm GCLK] != "NULL" }]
}

proc is_partition { master } {
  return [expr { [$master isBlock] && [lsearch -exact $::partition_masters [$master getName]] >= 0 }]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_count { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Shapes of a net's routing as {layer x_min y_min x_max y_max kind}
proc via_shapes { via x y } {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
      continue
    }
    lappend shapes [list $layer [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
      [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }] via]
  }
  return $shapes
}

proc wire_shapes { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes {*}[via_shapes $via $x $y]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

set routed_nets 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    incr routed_nets
  }
}
foreach word $stage {
  if { [lsearch -exact {pre-cts pre-route} $word] < 0 } {
    say "rules: unknown stage '$word', which may be pre-cts or pre-route"
    say "rules: FAIL (not checked)"
    finish 2
  }
}
set pre_cts [expr { [lsearch -exact $stage pre-cts] >= 0 }]
set pre_route [expr { $pre_cts || [lsearch -exact $stage pre-route] >= 0 }]

# --------------------------------------------------------------------------
# Clock trunks

proc ndr_fault { rule } {
  set faults {}
  foreach name $::trunk_layers {
    set layer [$::tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule == "NULL" } {
      lappend faults "no $name rule"
    } elseif { [$layer_rule getSpacing] < 2 * [$layer getSpacing] } {
      lappend faults "$name spacing [um [$layer_rule getSpacing]] um under twice [um [$layer getSpacing]] um"
    }
  }
  return [join $faults ", "]
}

# The clock network from each root. A trunk net is every net on the way from
# a root to a partition clock pin or to the input of a clock buffer or
# inverter that drives further cells; nets that only reach register, memory
# or clock-gate pins are leaves.
proc trace_clock { root_net } {
  set parent [dict create $root_net ""]
  set ends {}
  set buffers 0
  set queue [list $root_net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set next NULL
      if { [is_partition $master] } {
        lappend ends $net
      } elseif { [is_buffer_like $master] } {
        set next [output_net $inst]
        if { $next != "NULL" && [load_count $next] > 0 } {
          lappend ends $net
          incr buffers
        } else {
          set next NULL
        }
      } elseif { [is_clock_gate $master] && [[$iterm getMTerm] getName] == "CLK" } {
        set next [output_net $inst]
      }
      if { $next != "NULL" && ![dict exists $parent $next] } {
        dict set parent $next $net
        lappend queue $next
      }
    }
  }
  set trunk [dict create]
  foreach net $ends {
    while { $net != "" && ![dict exists $trunk $net] } {
      dict set trunk $net 1
      set net [dict get $parent $net]
    }
  }
  return [list [dict keys $trunk] $buffers [dict size $parent]]
}

proc pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc is_pin_access { shape pins } {
  set margin [expr { round($::pin_access_um * $::dbu_per_um) }]
  lassign $shape layer x_min y_min x_max y_max
  foreach pin $pins {
    lassign $pin px_min py_min px_max py_max
    if { $x_min >= $px_min - $margin && $x_max <= $px_max + $margin
         && $y_min >= $py_min - $margin && $y_max <= $py_max + $margin } {
      return 1
    }
  }
  return 0
}

# Where a net starts: its driver pin or its port
proc net_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [$iterm getBBox]
      return "from [[$iterm getInst] getName] at [at [$box xMin] [$box yMin]]"
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return "from port [$bterm getName] at [at [$box xMin] [$box yMin]]"
  }
  return "with no driver"
}

proc check_trunk_routing { net } {
  if { [$net getWire] == "NULL" } {
    violation trunks "[$net getName] [net_location $net]: not routed"
    return
  }
  set pins [pin_boxes $net]
  foreach shape [wire_shapes $net] {
    lassign $shape layer x_min y_min x_max y_max kind
    set name [$layer getName]
    if { $kind == "via" || [lsearch -exact $::trunk_layers $name] >= 0
         || [is_pin_access $shape $pins] } {
      continue
    }
    violation trunks "[$net getName]: wire on $name at [box_text $x_min $y_min $x_max $y_max]"
  }
}

proc check_trunks { } {
  global block trunk_rule_name clock_roots level pre_cts pre_route routed_nets

  # Double-spacing rules defined in the layout
  set trunk_rules {}
  set named_rules 0
  foreach rule [$block getNonDefaultRules] {
    if { $trunk_rule_name != "" && [$rule getName] != $trunk_rule_name } {
      continue
    }
    incr named_rules
    set fault [ndr_fault $rule]
    if { $fault == "" } {
      lappend trunk_rules [$rule getName]
    } else {
      say "trunks: rule [$rule getName]: $fault"
    }
  }
  if { $trunk_rule_name != "" } {
    set rule_text "the flow's rule $trunk_rule_name"
  } else {
    set rule_text "a double-spacing rule"
  }
  # The flow defines its rule with the tree, so before the tree a layout
  # without the rule is not judged; a rule that is there must be right.
  if { [llength $trunk_rules] == 0 && $pre_cts && $named_rules == 0 } {
    say "trunks: pre-CTS stage and $rule_text not yet defined (the flow defines it\
      with the clock tree); the rule, the trunk nets and their routing are\
      judged on the routed layout"
    return
  } elseif { [llength $trunk_rules] == 0 } {
    violation trunks "$rule_text is not defined with double spacing on [join $::trunk_layers { and }]"
  } else {
    say "trunks: double-spacing rules defined: [join $trunk_rules {, }]"
  }

  if { $pre_cts } {
    say "trunks: pre-CTS stage, so only the rule's definition was checked;\
      trunk nets and their routing were not checked"
    return
  }
  if { [llength $clock_roots] == 0 } {
    cannot_check trunks "no clock roots are known for level '$level'"
    return
  }
  set all_trunk_nets {}
  foreach root $clock_roots {
    set bterm [$block findBTerm $root]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      cannot_check trunks "$root: no such clock port"
      continue
    }
    lassign [trace_clock [$bterm getNet]] trunk_nets buffers clock_nets
    if { $buffers == 0 } {
      cannot_check trunks "$root: not built (no clock buffer in its $clock_nets nets)"
      continue
    }
    say "trunks: $root: [llength $trunk_nets] trunk nets of $clock_nets clock nets"
    lappend all_trunk_nets {*}$trunk_nets
    foreach net $trunk_nets {
      set rule [$net getNonDefaultRule]
      if { $rule == "NULL" } {
        violation trunks "[$net getName] [net_location $net]: no non-default rule"
      } elseif { [lsearch -exact $trunk_rules [$rule getName]] < 0 } {
        violation trunks "[$net getName] [net_location $net]: rule [$rule getName] is not $rule_text"
      }
    }
    if { $pre_route } {
      continue
    }
    if { $routed_nets == 0 } {
      cannot_check trunks "$root: trunk routing not checked, the layout has no routed net"
      continue
    }
    foreach net $trunk_nets {
      check_trunk_routing $net
    }
  }
  if { $pre_route } {
    say "trunks: pre-route stage, so trunk layers were not checked"
  }

  # Every partition's clock pin hangs on a trunk.
  foreach inst [$block getInsts] {
    if { ![is_partition [$inst getMaster]] } {
      continue
    }
    set pin [$inst findITerm clk_core]
    if { $pin == "NULL" || [$pin getNet] == "NULL"
         || [lsearch -exact $all_trunk_nets [$pin getNet]] < 0 } {
      set box [$inst getBBox]
      violation trunks "[$inst getName] at [at [$box xMin] [$box yMin]]: clk_core pin is on no trunk"
    }
  }
}

# --------------------------------------------------------------------------
# Placement padding

proc needs_padding { master } {
  return [expr { [$master getType] == "CORE" && [llength [signal_mterms $master]] >= 5 }]
}

proc too_close { cell neighbour side } {
  lassign $cell x_min y_min x_max y_max inst
  lassign $neighbour n_x_min n_y_min n_x_max n_y_max other
  if { $side == "left" } {
    set gap [expr { $x_min - $n_x_max }]
  } else {
    set gap [expr { $n_x_min - $x_max }]
  }
  if { $gap < $::site } {
    violation padding "[$inst getName] ([[$inst getMaster] getName]) at [at $x_min $y_min]:\
      [$other getName] [um $gap] um to its $side"
  }
}

proc check_padding { } {
  global block site

  set rows [$block getRows]
  if { [llength $rows] == 0 } {
    cannot_check padding "the layout has no rows"
    return
  }
  set site [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]

  # Placed cells by row; fill and decap are no neighbours
  set padded {}
  set unplaced 0
  set tall {}
  set by_row [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    if { ![$inst isPlaced] } {
      if { [needs_padding $master] } {
        incr unplaced
      }
      continue
    }
    set box [$inst getBBox]
    set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    if { [$box getDY] > $row_height } {
      lappend tall $item
    } else {
      dict lappend by_row [$box yMin] $item
    }
    if { [needs_padding $master] } {
      lappend padded $item
    }
  }
  if { $unplaced > 0 } {
    cannot_check padding "$unplaced cells with five or more signal pins are not placed"
  }

  # Neighbours in the same row
  dict for {y items} $by_row {
    set items [lsort -integer -index 0 $items]
    set last [expr { [llength $items] - 1 }]
    for { set i 0 } { $i <= $last } { incr i } {
      set item [lindex $items $i]
      if { ![needs_padding [[lindex $item 4] getMaster]] } {
        continue
      }
      if { $i > 0 } {
        too_close $item [lindex $items [expr { $i - 1 }]] left
      }
      if { $i < $last } {
        too_close $item [lindex $items [expr { $i + 1 }]] right
      }
    }
  }

  # Macros and other tall cells
  foreach item $padded {
    lassign $item x_min y_min x_max y_max
    foreach other $tall {
      lassign $other o_x_min o_y_min o_x_max o_y_max
      if { $o_y_min >= $y_max || $o_y_max <= $y_min } {
        continue
      }
      if { $o_x_max <= $x_min + $site / 2 && $o_x_max > $x_min - $site } {
        too_close $item $other left
      } elseif { $o_x_min >= $x_max - $site / 2 && $o_x_min < $x_max + $site } {
        too_close $item $other right
      }
    }
  }
  say "padding: [llength $padded] placed cells with five or more signal pins, site [um $site] um,\
    checked on the layout's geometry, not on the flow's padding setting"
}

# --------------------------------------------------------------------------
# Reserved Metal5 tracks

# Every fourth track of the layout's Metal5 grid, from the first track that
# the flow reserves; anything else in the flow's rule is a disagreement.
proc reserved_disagreements { flow_period flow_pitch flow_positions } {
  global block metal5 reserved_period die

  set grid [$block findTrackGrid $metal5]
  if { $grid == "NULL" } {
    return [list "the layout has no Metal5 tracks"]
  }
  if { [$metal5 getDirection] != "HORIZONTAL" } {
    return [list "Metal5 is not horizontal in the technology"]
  }
  set tracks [$grid getGridY]
  if { [llength $tracks] < $reserved_period } {
    return [list "the layout has [llength $tracks] Metal5 tracks"]
  }
  set step [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
  set first [lindex $tracks 0]
  set last [lindex $tracks end]
  if { $flow_period != $reserved_period } {
    return [list "the flow reserves one track in $flow_period"]
  }
  if { $flow_pitch != $reserved_period * $step } {
    return [list "the flow's pitch [um $flow_pitch] um is not $reserved_period Metal5 tracks of [um $step] um"]
  }

  set inside {}
  foreach y $flow_positions {
    if { ($y - $first) % $step != 0 } {
      return [list "the flow's track at y [um $y] is off the Metal5 track grid"]
    }
    if { $y >= $first && $y <= $last } {
      lappend inside $y
    }
  }
  if { [llength $inside] == 0 } {
    return [list "no reserved track of the flow lies on the Metal5 track grid"]
  }
  set derived {}
  set index [expr { ([lindex $inside 0] - $first) / $step }]
  for { set k [expr { $index % $reserved_period }] } { $k < [llength $tracks] } \
      { incr k $reserved_period } {
    lappend derived [lindex $tracks $k]
  }
  set faults {}
  if { $derived != $inside } {
    lappend faults "every fourth Metal5 track of the layout differs from the flow's tracks"
  }
  if { [lindex $flow_positions 0] > [$die yMin] + $flow_pitch
       || [lindex $flow_positions end] < [$die yMax] - $flow_pitch } {
    lappend faults "the flow's tracks do not span the outline"
  }

  # The flow's obstructions must sit on the same tracks.
  set marked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $metal5 && [$box getDX] >= [$die dx] } {
      lappend marked [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  set marked [lsort -integer $marked]
  if { [llength $marked] > 0 && $marked != [lsort -integer $flow_positions] } {
    lappend faults "the Metal5 obstructions of the layout are not on the flow's tracks"
  }
  say "reserved: [llength $flow_positions] tracks every [um $flow_pitch] um from y\
    [um [lindex $flow_positions 0]], [llength $marked] marked by obstructions"
  return $faults
}

# Shapes on Metal5 keep the width of a minimum wire on the track plus the
# spacing that their own width and run length need.
proc check_reserved_shape { owner x_min y_min x_max y_max } {
  global metal5 reserved_positions reserved_pitch
  set base [lindex $reserved_positions 0]
  set width [expr { min($x_max - $x_min, $y_max - $y_min) }]
  set spacing [$metal5 getSpacing [expr { max($width, [$metal5 getWidth]) }] [expr { $x_max - $x_min }]]
  set keep [expr { [$metal5 getWidth] / 2 + $spacing }]
  set k [expr { int(ceil(double($y_min - $keep - $base) / $reserved_pitch)) }]
  for { set y [expr { $base + $k * $reserved_pitch }] } { $y - $keep < $y_max } { incr y $reserved_pitch } {
    if { $y + $keep > $y_min && $y >= $base && $y <= [lindex $reserved_positions end] } {
      violation reserved "$owner at [box_text $x_min $y_min $x_max $y_max] touches the track at y [um $y]"
    }
  }
}

proc check_reserved { } {
  global block metal5 track_script reserved_positions reserved_pitch

  if { [catch { uplevel #0 [list source $track_script] } message] } {
    cannot_check reserved "cannot read the flow's track rule from $track_script: $message"
    return
  }
  if { [catch {
    set flow_period [reserved_track_period]
    set flow_pitch [reserved_track_pitch $block]
    set flow_positions [lsort -integer [reserved_track_positions $block]]
  } message] } {
    cannot_check reserved "the flow's track rule in $track_script fails: $message"
    return
  }
  set faults [reserved_disagreements $flow_period $flow_pitch $flow_positions]
  if { [llength $faults] > 0 } {
    foreach text $faults {
      cannot_check reserved $text
    }
    return
  }
  set reserved_positions $flow_positions
  set reserved_pitch $flow_pitch

  set checked 0
  foreach net [$block getNets] {
    foreach shape [wire_shapes $net] {
      lassign $shape layer x_min y_min x_max y_max kind
      if { $layer == $metal5 } {
        check_reserved_shape "[$net getName] $kind" $x_min $y_min $x_max $y_max
        incr checked
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [via_shapes $via $x $y] {
            lassign $shape layer x_min y_min x_max y_max
            if { $layer == $metal5 } {
              check_reserved_shape "[$net getName] via" $x_min $y_min $x_max $y_max
              incr checked
            }
          }
        } elseif { [$box getTechLayer] == $metal5 } {
          check_reserved_shape "[$net getName] special wire" \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr checked
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] == $metal5 } {
          check_reserved_shape "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr checked
        }
      }
    }
  }
  say "reserved: $checked Metal5 shapes of nets and pins checked; shapes inside cells and macros are not"
}

# --------------------------------------------------------------------------
# Checks and summary

set metal5 [$tech findLayer Metal5]
foreach rule $rules {
  if { [catch check_$rule message] } {
    cannot_check $rule "the check stopped: $message"
  }
}

set failed 0
set summary {}
foreach rule $rules {
  if { $unchecked($rule) } {
    lappend summary "$rule not checked"
    set failed 1
  } else {
    lappend summary "$rule $count($rule)"
    if { $count($rule) > 0 } {
      set failed 1
    }
  }
}
if { $failed } {
  say "rules: [join $summary {, }]: FAIL"
  finish 1
}
say "rules: [join $summary {, }]: PASS"
finish 0
