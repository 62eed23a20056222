# Functional ECO on the routed top: registers with a new reset value
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set d_inverter [$db findMaster $::env(ECO_D_INVERTER)]
set q_inverter [$db findMaster $::env(ECO_Q_INVERTER)]
if { $d_inverter == "NULL" || $q_inverter == "NULL" } {
  utl::error FLW 960 "No master $::env(ECO_D_INVERTER) or $::env(ECO_Q_INVERTER)."
}

# Registers to change, as the two netlists give them
set changes [dict create]
set list_file [open $::env(ECO_RESET_CHANGES)]
foreach line [split [read $list_file] "\n"] {
  if { [llength $line] == 3 } {
    dict set changes [lindex $line 0] [lrange $line 1 2]
  }
}
close $list_file
if { [dict size $changes] == 0 } {
  utl::error FLW 961 "$::env(ECO_RESET_CHANGES) names no register."
}

# Flops by register name, which the database keeps with escaped brackets
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regsub {\$_S?DFFE?_[PN01]+_$} $name {} register] == 0 } {
    continue
  }
  if { [dict exists $changes $register] } {
    lappend flops $inst
    dict unset changes $register
  }
}
if { [dict size $changes] > 0 } {
  utl::error FLW 962 "No flop for [dict size $changes] registers, such as [lindex [dict keys $changes] 0]."
}
utl::info FLW 963 "[llength $flops] flops take a new reset value."

# Every flop of the design resets to 0, and synthesis makes a register that
# resets to 1 from one that stores its complement. Each changed flop
# therefore keeps its cell, place and reset, and changes the polarity that
# it stores, with an inverter at D and one at Q. The ECO then has the
# registers and polarities of the resynthesized RTL, which the equivalence
# proof matches one to one, and the clock, reset and scan enable nets are
# not touched. The kit's scan flop with set would keep the stored polarity,
# which then differs from the resynthesized netlist's in ten registers, and
# would move the clock and reset pins of every changed flop. Where a changed
# flop feeds another directly, as the gain synchronizer's stages and the
# crossing into them do, both inverters are left out, so no logic comes
# between the stages. Scan inputs stay on Q, since shifting does not depend
# on the stored polarity.
foreach inst $flops {
  set master [$inst getMaster]
  if { [$master findMTerm RESET_B] == "NULL" || [$master findMTerm SET_B] != "NULL"
       || [$master findMTerm SCD] == "NULL" } {
    utl::error FLW 964 "[$inst getName] is a [$master getName], not a scan flop with reset only."
  }
  set q_bar [$inst findITerm Q_N]
  if { $q_bar != "NULL" && [$q_bar getNet] != "NULL" } {
    utl::error FLW 965 "[$inst getName] uses Q_N."
  }
}

proc is_changed_q { iterm } {
  return [expr { [[$iterm getMTerm] getName] == "Q" && [lsearch -exact $::flops [$iterm getInst]] >= 0 }]
}

# A flop's scan input, or a partition's
proc is_scan_load { iterm } {
  set pin [[$iterm getMTerm] getName]
  return [expr { $pin == "SCD" || [string match {scan_in*} $pin] }]
}

# Buffers, inverters and delay cells
proc is_buffer { inst } {
  set master [[$inst getMaster] getName]
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dlyb*} {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

# Loads below a buffer or inverter, through further ones: the number of
# logic loads, and each scan load with the inverters on its way
proc loads_below { inst parity } {
  if { [string match {sg13g2_inv_*} [[$inst getMaster] getName]] } {
    incr parity
  }
  set logic 0
  set scan {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if { $iterm == $output } {
        continue
      }
      if { [is_scan_load $iterm] } {
        lappend scan [list $iterm $parity]
      } elseif { [is_buffer [$iterm getInst]] } {
        lassign [loads_below [$iterm getInst] $parity] below_logic below_scan
        incr logic $below_logic
        set scan [concat $scan $below_scan]
      } else {
        incr logic
      }
    }
    if { [llength [[$output getNet] getBTerms]] > 0 } {
      incr logic
    }
  }
  return [list $logic $scan]
}

# The connections to change, from the start netlist. Where repair buffers
# on Q feed logic and the next flop's scan input, the buffers go behind the
# new inverter, and the scan input moves to Q, or to the inverter's output
# where an odd number of inverters led to it, so that no chain inverts.
set d_changes {}
set q_changes {}
foreach inst $flops {
  set d_pin [$inst findITerm D]
  set d_net [$d_pin getNet]
  set from_changed 0
  foreach iterm [$d_net getITerms] {
    if { [$iterm isOutputSignal] && [is_changed_q $iterm] } {
      set from_changed 1
    }
  }
  if { !$from_changed } {
    lappend d_changes $inst
  }

  set q_net [[$inst findITerm Q] getNet]
  set moved {}
  set rehomed {}
  foreach iterm [$q_net getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    set load_pin [[$iterm getMTerm] getName]
    if { [is_scan_load $iterm] || ($load_pin == "D" && [lsearch -exact $flops [$iterm getInst]] >= 0) } {
      continue
    }
    if { [is_buffer [$iterm getInst]] } {
      lassign [loads_below [$iterm getInst] 0] logic scan
      if { $logic == 0 } {
        continue
      }
      set rehomed [concat $rehomed $scan]
    }
    lappend moved $iterm
  }
  foreach bterm [$q_net getBTerms] {
    if { ![string match {scan_out*} [$bterm getName]] } {
      utl::error FLW 966 "[$inst getName] drives port [$bterm getName]."
    }
  }
  if { [llength $moved] > 0 } {
    lappend q_changes [list $inst $moved $rehomed]
  }
}
set rehomed_count 0
foreach change $q_changes {
  incr rehomed_count [llength [lindex $change 2]]
}
utl::info FLW 967 "Plan: [llength $d_changes] inverters at D and [llength $q_changes] at Q, $rehomed_count scan inputs moved."
if { [env_var_equals ECO_PLAN_ONLY 1] } {
  exit
}

# Free sites whose cell area no signal wire of Metal1 or Metal2 crosses,
# so that the router reaches the new pins without moving the release's wires
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr { round($::env(ECO_SITE_REACH) * $dbu) }]
set window_x_min 1e12
set window_y_min 1e12
set window_x_max -1e12
set window_y_max -1e12
foreach inst $flops {
  set box [$inst getBBox]
  set window_x_min [expr { min($window_x_min, [$box xMin] - $reach) }]
  set window_y_min [expr { min($window_y_min, [$box yMin] - $reach) }]
  set window_x_max [expr { max($window_x_max, [$box xMax] + $reach) }]
  set window_y_max [expr { max($window_y_max, [$box yMax] + $reach) }]
}

proc in_window { x_min y_min x_max y_max } {
  return [expr { $x_max >= $::window_x_min && $x_min <= $::window_x_max
                 && $y_max >= $::window_y_min && $y_min <= $::window_y_max }]
}

set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire == "NULL" } {
    continue
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set level [[[$shape getTechVia] getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if { $level >= 1 && $level <= 2
           && [in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
        lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
}

set occupied {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  if { [in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps { box boxes } {
  lassign $box x_min y_min x_max y_max
  foreach other $boxes {
    lassign $other other_x_min other_y_min other_x_max other_y_max
    if { $x_min < $other_x_max && $other_x_min < $x_max && $y_min < $other_y_max && $other_y_min < $y_max } {
      return 1
    }
  }
  return 0
}

# Nearest clear site to a flop, kept one site from every neighbour
proc clear_site { flop master } {
  set box [$flop getBBox]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set width [$master getWidth]
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if { ![in_window [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set y [$row_box yMin]
    set height [expr { [$row_box yMax] - $y }]
    set first [expr { max([$row_box xMin], $::window_x_min) }]
    set first [expr { [$row_box xMin] + (($first - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width }]
    for { set x $first } { $x + $width <= min([$row_box xMax], $::window_x_max) } { incr x $site_width } {
      set distance [expr { abs($x + $width / 2 - $centre_x) + abs($y + $height / 2 - $centre_y) }]
      lappend candidates [list $distance $x $y [expr { $y + $height }] $site_width [$row getOrient]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y_min y_max site_width orient
    set cell [list $x $y_min [expr { $x + $width }] $y_max]
    set kept [list [expr { $x - $site_width }] $y_min [expr { $x + $width + $site_width }] $y_max]
    if { ![overlaps $kept $::occupied] && ![overlaps $cell $::wires] } {
      lappend ::occupied $cell
      return [list $x $y_min $orient]
    }
  }
  utl::error FLW 970 "No clear site for a $master near [$flop getName]."
}

remove_fillers
global_route -start_incremental

set added {}
set touched {}
set index 0
foreach inst $d_changes {
  set d_pin [$inst findITerm D]
  set d_net [$d_pin getNet]
  set inverter [odb::dbInst_create $block $d_inverter "eco1_d_inverter_$index"]
  lassign [clear_site $inst $d_inverter] x y orient
  $inverter setOrient $orient
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set net [odb::dbNet_create $block "eco1_d_$index"]
  $d_pin disconnect
  [$inverter findITerm A] connect $d_net
  [$inverter findITerm Y] connect $net
  $d_pin connect $net
  lappend added $inverter
  lappend touched $d_net $net
  incr index
}

set index 0
foreach change $q_changes {
  lassign $change inst moved rehomed
  set q_net [[$inst findITerm Q] getNet]
  set inverter [odb::dbInst_create $block $q_inverter "eco1_q_inverter_$index"]
  lassign [clear_site $inst $q_inverter] x y orient
  $inverter setOrient $orient
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set net [odb::dbNet_create $block "eco1_q_$index"]
  [$inverter findITerm A] connect $q_net
  [$inverter findITerm Y] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  foreach scan_load $rehomed {
    lassign $scan_load iterm parity
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [expr { $parity % 2 == 0 ? $q_net : $net }]
  }
  lappend added $inverter
  lappend touched $q_net $net
  incr index
}
global_connect

# Only the inverters move: every other cell is locked while they are
# legalized, and placed again afterwards.
set chosen [dict create]
foreach inst $added {
  dict set chosen [$inst getName] [$inst getLocation]
}
source [file join [file dirname [info script]] padding.tcl]
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $added {
  lassign [$inst getLocation] x y
  if { [dict get $chosen [$inst getName]] != [list $x $y] } {
    utl::warn FLW 971 "The legalizer moved [$inst getName] from its clear site."
  }
  utl::info FLW 968 [format "%s at %.2f %.2f" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Wires of every net whose pins changed go, and those nets are routed again
set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
utl::info FLW 969 "[llength $rerouted] nets routed again."
set rerouted_file [open $::env(ECO_REROUTED_NETS) w]
puts $rerouted_file [join [lsort $rerouted] "\n"]
close $rerouted_file

foreach { layer share } $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental

# Every other routed net is held as a special net while the router works,
# so that it keeps the release's wires
set held {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [lsearch -exact $rerouted [$net getName]] < 0 && [$net getWire] != "NULL" } {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
foreach net $held {
  $net clearSpecial
}

if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
