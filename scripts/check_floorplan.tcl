# Floorplan and scan targets of a placed level, and the flow's settings for them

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
set partition_def [setting CHECK_PARTITION_DEF]
set partition_lefs [setting CHECK_PARTITION_LEFS]
set partition_masters [setting CHECK_PARTITIONS irx_fbank]
set halo_script [setting CHECK_HALO_TCL]
set flow_scan_chains [setting CHECK_SCAN_CHAINS]
set flow_scan_max [setting CHECK_SCAN_MAX_LENGTH]
set flow_max_layer [setting CHECK_MAX_ROUTING_LAYER]

# Targets of the specification
set utilization_limit 52.0
set chain_limit 1000
set channel_limit_um 30.0
set partition_grid_um 15.12
set signal_top_layer Metal5
set partition_supply_layer TopMetal1
set partition_chains 5

# Pin-facing side of each macro, by master and level
#   delay line: pins up, to the window band above it
#   prototype: pins down, to the window band below it
#   transform buffer: pins up, to the transform band above it
#   weight memories: pins down, to the combiner below them
#   partitions: pins up, into the top band
set facing {
  fbank RM_IHPSG13_1P_512x32_c2_bm_bist north
  fbank RM_IHPSG13_1P_256x64_c2_bm_bist south
  fbank RM_IHPSG13_2P_512x32_c2_bm_bist north
  top RM_IHPSG13_1P_512x64_c2_bm_bist south
  top irx_fbank north
}

# Top pin sides, first match wins
set top_sides {
  adc_* west
  clk_adc west
  rst_adc_n west
  fe_* west
  sv_* east
  clk_core north
  rst_core_n north
  scan_en north
  test_mode north
  scan_in* north
  scan_out* north
  h* north
}

# Report
set items {utilization keepouts pins orientation chains layers outline}
foreach item $items {
  set count($item) 0
  set unchecked($item) 0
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

proc violation { item text } {
  incr ::count($item)
  set line "$item: $text"
  if { $::count($item) <= $::print_limit } {
    puts $line
  } elseif { $::count($item) == $::print_limit + 1 } {
    puts "$item: further violations in the report only"
  }
  if { $::report_channel != "" } {
    puts $::report_channel $line
  }
}

# An item that cannot be checked fails.
proc cannot_check { item text } {
  set ::unchecked($item) 1
  say "$item: $text"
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

# Layout: the level in OpenROAD's own database, so that the flow's scripts
# can query it, and the partition in a database of its own
proc check_files { lefs def } {
  if { $def == "" || $lefs == "" } {
    error "a layout and its LEF files must be named"
  }
  foreach file [concat $lefs [list $def]] {
    if { ![file readable $file] } {
      error "cannot read $file"
    }
  }
}

proc load_layout { lefs def } {
  check_files $lefs $def
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}

proc load_other_layout { lefs def } {
  check_files $lefs $def
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  if { [$db getTech] == "NULL" } {
    error "no technology in [lindex $lefs 0]"
  }
  set chip [odb::read_def [$db getTech] $def]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    error "cannot read $def"
  }
  return [$chip getBlock]
}

if { [lsearch -exact {fbank top} $level] < 0 } {
  say "floorplan: CHECK_LEVEL must be fbank or top, not '$level'"
  say "floorplan: FAIL (not checked)"
  finish 2
}
foreach word $stage {
  if { $word != "pre-stitch" } {
    say "floorplan: unknown stage '$word', which may be pre-stitch"
    say "floorplan: FAIL (not checked)"
    finish 2
  }
}
if { [catch { set block [load_layout $lef_files $def_file] } message] } {
  say "floorplan: $message"
  say "floorplan: FAIL (not checked)"
  finish 2
}
set tech [[$block getDb] getTech]
set dbu_per_um [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
say "floorplan: [$block getName] from $def_file, level '$level', stage '$stage'"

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

proc is_flop { master } {
  foreach pin {D CLK} {
    if { [$master findMTerm $pin] == "NULL" } {
      return 0
    }
  }
  return [expr { [$master findMTerm GCLK] == "NULL"
    && ([$master findMTerm Q] != "NULL" || [$master findMTerm Q_N] != "NULL") }]
}

proc is_scan_flop { master } {
  return [expr { [is_flop $master] && [$master findMTerm SCD] != "NULL"
    && [$master findMTerm SCE] != "NULL" }]
}

proc is_tie { master } {
  set outputs 0
  foreach mterm [signal_mterms $master] {
    if { [$mterm getIoType] != "OUTPUT" } {
      return 0
    }
    incr outputs
  }
  return [expr { $outputs > 0 }]
}

proc is_partition { master } {
  return [expr { [$master isBlock] && [lsearch -exact $::partition_masters [$master getName]] >= 0 }]
}

proc is_filler { master } {
  return [expr { [lsearch -exact {CORE_SPACER CORE_WELLTAP} [$master getType]] >= 0 }]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_root { net } {
  set start $net
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return "open"
    }
    if { [info exists ::root_of($net)] } {
      set root $::root_of($net)
      set ::root_of($start) $root
      return $root
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set ::root_of($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      return "undriven"
    }
    set master [[$driver getInst] getMaster]
    if { [is_clock_gate $master] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [is_buffer_like $master] } {
      set net [input_net [$driver getInst]]
    } else {
      return "[[$driver getInst] getName] ([$master getName])"
    }
  }
  return "too deep"
}

proc flop_domain { inst } {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

# Area of the placed cells and macros of a block, fill and taps aside
proc content_area { block } {
  set cells 0.0
  set macros 0.0
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [is_filler $master] } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [is_partition $master] } {
      lappend partitions $inst
    } elseif { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $macros $partitions]
}

proc area_um2 { dbu2 } {
  return [format %.0f [expr { $dbu2 / double($::dbu_per_um) / $::dbu_per_um }]]
}

# --------------------------------------------------------------------------
# Utilization

proc check_utilization { } {
  global block core level partition_def partition_lefs utilization_limit partition_block

  lassign [content_area $block] cells macros partitions
  set core_area [expr { double([$core dx]) * [$core dy] }]
  set own [expr { 100.0 * ($cells + $macros) / $core_area }]
  say [format "utilization: %s: cells %s um2, macros %s um2, core %s um2, %.1f%%" \
    [$block getName] [area_um2 $cells] [area_um2 $macros] [area_um2 $core_area] $own]
  if { $level == "fbank" } {
    say "utilization: the $utilization_limit% target is judged over the whole block at the top"
    return
  }

  # The block figure counts what the partitions hold in place of their outlines.
  if { [llength $partitions] == 0 } {
    cannot_check utilization "the top holds no partition"
    return
  }
  if { [catch { set partition_block [load_other_layout $partition_lefs $partition_def] } message] } {
    cannot_check utilization "block figure not computed, the partition layout: $message"
    return
  }
  lassign [content_area $partition_block] partition_cells partition_macros
  set partition_core [$partition_block getCoreArea]
  set partition_core_area [expr { double([$partition_core dx]) * [$partition_core dy] }]
  say [format "utilization: partition %s from %s: %.1f%% of its own core" [$partition_block getName] \
    $partition_def [expr { 100.0 * ($partition_cells + $partition_macros) / $partition_core_area }]]
  set count [llength $partitions]
  set total [expr { $cells + $macros + $count * ($partition_cells + $partition_macros) }]
  set figure [expr { 100.0 * $total / $core_area }]
  set line [format "block, top and %d partitions: %s um2 over %s um2, %.1f%%" \
    $count [area_um2 $total] [area_um2 $core_area] $figure]
  if { $figure > $utilization_limit } {
    violation utilization "$line, over $utilization_limit%"
  } else {
    say "utilization: $line"
  }
}

# --------------------------------------------------------------------------
# Keep-outs round the macros, as the flow's row script cuts them

proc flow_halo { } {
  global halo_script
  if { $halo_script == "" || ![file readable $halo_script] } {
    error "the flow's row script '$halo_script' cannot be read"
  }

  # The script runs with cut_rows only recording its halo, so the layout
  # keeps its rows. Its variables stay local to this procedure.
  set ::flow_halo_args {}
  rename ::cut_rows ::check_floorplan_cut_rows
  proc ::cut_rows { args } {
    set ::flow_halo_args $args
  }
  set failed [catch { source $halo_script } message]
  rename ::cut_rows ""
  rename ::check_floorplan_cut_rows ::cut_rows
  if { $failed } {
    error "the flow's row script $halo_script fails: $message"
  }

  set halo [dict create]
  foreach { option value } $::flow_halo_args {
    switch -- $option {
      -halo_width_x { dict set halo x $value }
      -halo_width_y { dict set halo y $value }
    }
  }
  if { ![dict exists $halo x] || ![dict exists $halo y] } {
    error "the flow's row script $halo_script sets no halo"
  }
  return [list [expr { round([dict get $halo x] * $::dbu_per_um) }] \
    [expr { round([dict get $halo y] * $::dbu_per_um) }]]
}

proc check_keepouts { } {
  global block
  if { [catch { lassign [flow_halo] halo_x halo_y } message] } {
    cannot_check keepouts $message
    return
  }
  set zones {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if { [$master isBlock] } {
      lappend zones [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
        [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }] $inst]
    } elseif { [$inst isPlaced] } {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
  }
  foreach cell $cells {
    lassign $cell x_min y_min x_max y_max inst
    foreach zone $zones {
      lassign $zone z_x_min z_y_min z_x_max z_y_max macro
      if { $x_min < $z_x_max && $x_max > $z_x_min && $y_min < $z_y_max && $y_max > $z_y_min } {
        violation keepouts "[$inst getName] ([[$inst getMaster] getName]) at [at $x_min $y_min]\
          within the halo of [$macro getName]"
      }
    }
  }
  say "keepouts: [llength $zones] macros, halo [um $halo_x] um at the sides and [um $halo_y] um\
    above and below, [llength $cells] cells"
}

# --------------------------------------------------------------------------
# Pin sides

proc pin_side { bterm } {
  global die
  set box [$bterm getBBox]
  set sides {}
  if { [$box yMax] == [$die yMax] } {
    lappend sides north
  }
  if { [$box yMin] == [$die yMin] } {
    lappend sides south
  }
  if { [$box xMin] == [$die xMin] } {
    lappend sides west
  }
  if { [$box xMax] == [$die xMax] } {
    lappend sides east
  }
  return $sides
}

proc is_placed_pin { bterm } {
  foreach bpin [$bterm getBPins] {
    if { [lsearch -exact {NONE UNPLACED} [$bpin getPlacementStatus]] < 0
         && [llength [$bpin getBoxes]] > 0 } {
      return 1
    }
  }
  return 0
}

proc expected_side { name } {
  global level top_sides
  if { $level == "fbank" } {
    return north
  }
  foreach { pattern side } $top_sides {
    if { [string match $pattern $name] } {
      return $side
    }
  }
  return ""
}

proc check_pins { } {
  global block level partition_supply_layer
  set signals 0
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
      lappend supplies $bterm
      continue
    }
    incr signals
    if { ![is_placed_pin $bterm] } {
      violation pins "$name is not placed"
      continue
    }
    set side [expected_side $name]
    set box [$bterm getBBox]
    if { $side == "" } {
      violation pins "$name at [at [$box xMin] [$box yMin]] has no side in the floorplan"
    } elseif { [lsearch -exact [pin_side $bterm] $side] < 0 } {
      set actual [pin_side $bterm]
      if { $actual == "" } {
        set actual "no edge"
      }
      violation pins "$name at [at [$box xMin] [$box yMin]] is on [join $actual { and }], not $side"
    }
  }
  say "pins: $signals signal pins checked"

  if { $level != "fbank" } {
    return
  }
  set nets {}
  foreach bterm $supplies {
    lappend nets [[$bterm getNet] getName]
    set boxes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr boxes
        set layer [[$box getTechLayer] getName]
        if { $layer != $partition_supply_layer } {
          violation pins "supply pin [$bterm getName] has a shape on $layer at\
            [at [$box xMin] [$box yMin]], not $partition_supply_layer"
        }
      }
    }
    if { $boxes == 0 } {
      violation pins "supply pin [$bterm getName] has no shape"
    }
  }
  foreach kind {POWER GROUND} {
    set found 0
    foreach bterm $supplies {
      if { [$bterm getSigType] == $kind } {
        set found 1
      }
    }
    if { !$found } {
      violation pins "the partition has no [string tolower $kind] pin"
    }
  }
  say "pins: supply pins [join [lsort -unique $nets] {, }] checked for $partition_supply_layer"
}

# --------------------------------------------------------------------------
# Macro orientation, from the side that the macro's signal pins face

proc facing_side { inst } {
  set box [$inst getBBox]
  set votes [dict create north 0 south 0 east 0 west 0]
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0 } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set distances [list \
      [list north [expr { [$box yMax] - $y }]] [list south [expr { $y - [$box yMin] }]] \
      [list east [expr { [$box xMax] - $x }]] [list west [expr { $x - [$box xMin] }]]]
    dict incr votes [lindex [lsort -integer -index 1 $distances] 0 0]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
  return [list [lindex $ranked 0] [lindex $ranked 1] [expr { [dict get $votes north] \
    + [dict get $votes south] + [dict get $votes east] + [dict get $votes west] }]]
}

proc check_orientation { } {
  global block level facing
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set expected ""
    foreach { table_level name side } $facing {
      if { $table_level == $level && $name == [$master getName] } {
        set expected $side
      }
    }
    if { $expected == "" } {
      violation orientation "[$inst getName] ([$master getName]) has no intended orientation in this check"
      continue
    }
    lassign [facing_side $inst] side pins total
    incr checked
    set text "[$inst getName] ([$master getName], [$inst getOrient])"
    if { $side != $expected } {
      violation orientation "$text: $pins of $total signal pins face $side, not $expected"
    } else {
      say "orientation: $text: $pins of $total signal pins face $side"
    }
  }
  if { $checked == 0 } {
    cannot_check orientation "the layout holds no macro"
  }
}

# --------------------------------------------------------------------------
# Scan chains

# Next scan element after a net, through buffers and inverters: a scan
# flop's SCD, a partition's scan input or a scan output port
proc chain_successors { net } {
  set found {}
  set queue [list $net]
  set seen [dict create $net 1]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SCD" && [is_scan_flop $master] } {
        lappend found [list flop $inst]
      } elseif { [is_partition $master] && [string match scan_in* $pin] } {
        lappend found [list partition $iterm]
      } elseif { [is_buffer_like $master] } {
        set next [output_net $inst]
        if { $next != "NULL" && ![dict exists $seen $next] } {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc flop_outputs { inst } {
  set nets {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A synchronizer's first stage loads, through buffers only, from a constant
# or from a register of another clock domain.
proc first_stage_source { inst } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      return ""
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if { [is_tie $master] } {
      return "the constant from [$source getName]"
    }
    if { [is_flop $master] } {
      set domain [flop_domain $source]
      if { $domain != [flop_domain $inst] } {
        return "[$source getName] on $domain"
      }
      return ""
    }
    if { [is_partition $master] } {
      set domain [clock_root [[$source findITerm clk_core] getNet]]
      if { $domain != [flop_domain $inst] } {
        return "partition [$source getName] on $domain"
      }
      return ""
    }
    if { ![is_buffer_like $master] } {
      return ""
    }
    set net [input_net $source]
  }
  return ""
}

# Chains of a block: scan_in name -> {end length domains last_flop fault
# partition_pins}
proc trace_chains { block partition_lengths } {
  set chains [dict create]
  set on_chain [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" || ![string match scan_in* [$bterm getName]] } {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    set fault ""
    set through {}
    while { $net != "NULL" } {
      set next [chain_successors $net]
      if { [llength $next] == 0 } {
        set fault "breaks after [expr { $last == {} ? $name : [$last getName] }]"
        break
      }
      if { [llength $next] > 1 } {
        set fault "forks after [expr { $last == {} ? $name : [$last getName] }]\
          into [llength $next] branches"
        break
      }
      lassign [lindex $next 0] kind object
      if { $kind == "port" } {
        set end [$object getName]
        break
      }
      if { $kind == "partition" } {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set out_pin [string map {scan_in scan_out} $pin]
        if { ![dict exists $partition_lengths $pin] } {
          set fault "enters [$inst getName]/$pin, which the partition layout does not trace"
          break
        }
        incr length [dict get $partition_lengths $pin]
        lappend through [$object getId]
        lappend domains [clock_root [[$inst findITerm clk_core] getNet]]
        set last ""
        set out [$inst findITerm $out_pin]
        set net [expr { $out == "NULL" ? "NULL" : [$out getNet] }]
        continue
      }
      if { [dict exists $on_chain $object] } {
        set fault "meets [$object getName] a second time"
        break
      }
      dict set on_chain $object $name
      incr length
      lappend domains [flop_domain $object]
      set last $object
      set outputs [flop_outputs $object]
      set net [expr { [llength $outputs] == 0 ? "NULL" : [lindex $outputs 0] }]
      if { [llength $outputs] > 1 } {
        set candidates {}
        foreach output $outputs {
          if { [llength [chain_successors $output]] > 0 } {
            lappend candidates $output
          }
        }
        if { [llength $candidates] == 1 } {
          set net [lindex $candidates 0]
        }
      }
    }
    if { $end == "" && $fault == "" } {
      set fault "ends open after [expr { $last == {} ? $name : [$last getName] }]"
    }
    dict set chains $name [list $end $length [lsort -unique $domains] $last $fault $through]
  }
  return [list $chains $on_chain]
}

proc chain_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

# Flow's SCAN_CHAINS: CLOCK:FIRST-LAST entries -> index -> clock
proc flow_chain_clocks { } {
  set clocks [dict create]
  foreach entry $::flow_scan_chains {
    if { ![regexp {^([^:]+):(\d+)(?:-(\d+))?$} $entry -> clock first last] } {
      error "cannot read '$entry' in the flow's SCAN_CHAINS"
    }
    if { $last == "" } {
      set last $first
    }
    for { set i $first } { $i <= $last } { incr i } {
      dict set clocks $i $clock
    }
  }
  return $clocks
}

proc check_chains { } {
  global block level stage partition_def partition_lefs partition_block chain_limit
  global flow_scan_max partition_chains

  # Every flop a scan flop
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![is_flop $master] } {
      continue
    }
    if { ![is_scan_flop $master] } {
      violation chains "[$inst getName] ([$master getName]) is no scan flop"
    } else {
      lappend flops $inst
    }
  }
  say "chains: [llength $flops] scan flops"

  # Chain lengths inside the partition, when the top has partitions
  set partition_lengths [dict create]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [is_partition [$inst getMaster]] } {
      lappend partitions $inst
    }
  }
  if { [llength $partitions] > 0 } {
    if { ![info exists partition_block] } {
      if { [catch { set partition_block [load_other_layout $partition_lefs $partition_def] } message] } {
        cannot_check chains "the partitions' chains are not traced, the partition layout: $message"
        return
      }
    }
    lassign [trace_chains $partition_block {}] inner
    dict for {name chain} $inner {
      dict set partition_lengths $name [lindex $chain 1]
    }
  }

  lassign [trace_chains $block $partition_lengths] chains on_chain
  set stitched 0
  dict for {name chain} $chains {
    if { [lindex $chain 1] > 0 || [lindex $chain 0] != "" } {
      set stitched 1
    }
  }
  if { !$stitched } {
    if { [lsearch -exact $stage pre-stitch] >= 0 } {
      say "chains: not stitched; pre-stitch stage, so chain count, lengths, domains and ends were not checked"
    } else {
      cannot_check chains "not stitched"
    }
    return
  }

  if { $flow_scan_max == "" } {
    cannot_check chains "the flow's SCAN_MAX_LENGTH is not known"
  } elseif { $flow_scan_max > $chain_limit } {
    violation chains "the flow's SCAN_MAX_LENGTH $flow_scan_max is over $chain_limit"
  }
  if { [catch { set flow_clocks [flow_chain_clocks] } message] } {
    cannot_check chains $message
    set flow_clocks [dict create]
  } elseif { [dict size $flow_clocks] == 0 } {
    cannot_check chains "the flow's SCAN_CHAINS is not known"
  }

  # Each chain
  set longest 0
  set ends [dict create]
  set partition_pins_on_chains [dict create]
  set domains_with_chains {}
  foreach name [lsort -dictionary [dict keys $chains]] {
    lassign [dict get $chains $name] end length domains last fault through
    foreach pin $through {
      dict incr partition_pins_on_chains $pin
    }
    set longest [expr { max($longest, $length) }]
    if { $fault != "" } {
      violation chains "$name $fault"
      continue
    }
    dict lappend ends $end $name
    if { $length > $chain_limit } {
      violation chains "$name holds $length flops, over $chain_limit"
    }
    if { [llength $domains] > 1 } {
      violation chains "$name mixes clock domains [join $domains {, }]"
    }
    lappend domains_with_chains {*}$domains
    set index [chain_index $name]
    if { [dict exists $flow_clocks $index] && [dict get $flow_clocks $index] != [lindex $domains 0] } {
      violation chains "$name runs on [lindex $domains 0], the flow gives it [dict get $flow_clocks $index]"
    }
    if { [llength $through] == 0 && [dict size $flow_clocks] > 0 && ![dict exists $flow_clocks $index] } {
      violation chains "$name is not in the flow's SCAN_CHAINS"
    }
    if { $last != "" } {
      set source [first_stage_source $last]
      if { $source != "" } {
        violation chains "$name ends on [$last getName], a synchronizer's first stage loaded from $source"
      }
    }
    say "chains: $name -> $end: $length flops on [join $domains {, }]"
  }
  dict for {end names} $ends {
    if { [llength $names] > 1 } {
      violation chains "$end ends [llength $names] chains: [join $names {, }]"
    }
  }

  # Count and coverage
  set count [dict size $chains]
  foreach index [dict keys $flow_clocks] {
    set found 0
    foreach name [dict keys $chains] {
      if { [chain_index $name] == $index } {
        set found 1
      }
    }
    if { !$found } {
      violation chains "the flow's chain $index has no scan input"
    }
  }
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if { [string match scan_in* [[$iterm getMTerm] getName]] } {
        set visits [expr { [dict exists $partition_pins_on_chains [$iterm getId]] ?
          [dict get $partition_pins_on_chains [$iterm getId]] : 0 }]
        if { $visits != 1 } {
          violation chains "[$inst getName]/[[$iterm getMTerm] getName] is on $visits chains"
        }
      }
    }
  }
  if { $level == "fbank" && $count != $partition_chains } {
    violation chains "$count chains, where the partition has $partition_chains"
  }
  foreach inst $flops {
    if { ![dict exists $on_chain $inst] } {
      violation chains "[$inst getName] is on no chain"
    }
  }
  foreach inst $flops {
    set domain [flop_domain $inst]
    if { [lsearch -exact $domains_with_chains $domain] < 0 } {
      violation chains "flops on $domain, such as [$inst getName], have no chain"
      lappend domains_with_chains $domain
    }
  }
  say "chains: $count chains, longest $longest flops"
}

# --------------------------------------------------------------------------
# Routing layers: the flow's limit and the signal pins

proc check_layers { } {
  global block tech flow_max_layer signal_top_layer
  set top [[$tech findLayer $signal_top_layer] getRoutingLevel]
  if { $flow_max_layer == "" } {
    cannot_check layers "the flow's MAX_ROUTING_LAYER is not known"
  } elseif { [$tech findLayer $flow_max_layer] == "NULL" } {
    cannot_check layers "the flow's MAX_ROUTING_LAYER $flow_max_layer is no layer of the technology"
  } elseif { [[$tech findLayer $flow_max_layer] getRoutingLevel] > $top } {
    violation layers "the flow's MAX_ROUTING_LAYER is $flow_max_layer, above $signal_top_layer"
  } else {
    say "layers: the flow routes signals up to $flow_max_layer"
  }
  foreach bterm [$block getBTerms] {
    if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { [$layer getRoutingLevel] > $top } {
          violation layers "pin [$bterm getName] on [$layer getName] at [at [$box xMin] [$box yMin]]"
        }
      }
    }
  }
  say "layers: signal pins checked; routed wires are left to sign-off's routing check"
}

# --------------------------------------------------------------------------
# Outline of the top: a 2:1 die with the partitions in a row on the south edge

proc check_outline { } {
  global block die core level channel_limit_um partition_grid_um
  if { $level != "top" } {
    say "outline: only the top's outline is a target"
    return
  }
  set ratio [expr { double([$die dx]) / [$die dy] }]
  if { abs($ratio - 2.0) > 0.02 } {
    violation outline [format "the die is %s x %s um, a ratio of %.3f, not 2:1" \
      [um [$die dx]] [um [$die dy]] $ratio]
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if { [is_partition [$inst getMaster]] } {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
  }
  if { [llength $partitions] == 0 } {
    cannot_check outline "the top holds no partition"
    return
  }
  set partitions [lsort -integer -index 0 $partitions]
  set channel_limit [expr { round($channel_limit_um * $::dbu_per_um) }]
  set grid [expr { round($partition_grid_um * $::dbu_per_um) }]
  # The row may stand off the core's south edge by no more than a channel.
  set y [lindex $partitions 0 1]
  if { $y - [$core yMin] > $channel_limit } {
    violation outline "the partitions stand [um [expr { $y - [$core yMin] }]] um above the core's south edge"
  }
  set previous ""
  foreach item $partitions {
    lassign $item x_min y_min x_max y_max inst
    if { $y_min != $y } {
      violation outline "[$inst getName] at y [um $y_min] is out of the row at y [um $y]"
    }
    if { $y_min % $grid != 0 } {
      violation outline "[$inst getName] at y [um $y_min] is off the $partition_grid_um um grid"
    }
    if { $previous != "" } {
      set channel [expr { $x_min - [lindex $previous 2] }]
      if { $channel > $channel_limit } {
        violation outline "the channel between [[lindex $previous 4] getName] and [$inst getName]\
          is [um $channel] um, over $channel_limit_um um"
      }
    }
    set previous $item
  }
  say "outline: die [um [$die dx]] x [um [$die dy]] um, [llength $partitions] partitions from y [um $y]"
}

# --------------------------------------------------------------------------
# Checks and summary

foreach item $items {
  if { [catch check_$item message] } {
    cannot_check $item "the check stopped: $message"
  }
}

set failed 0
set summary {}
foreach item $items {
  if { $unchecked($item) } {
    lappend summary "$item not checked"
    set failed 1
  } else {
    lappend summary "$item $count($item)"
    if { $count($item) > 0 } {
      set failed 1
    }
  }
}
if { $failed } {
  say "floorplan: [join $summary {, }]: FAIL"
  finish 1
}
say "floorplan: [join $summary {, }]: PASS"
finish 0
