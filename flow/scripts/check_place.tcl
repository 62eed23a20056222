# Placement checks that stop the flow
set block [ord::get_db_block]
set failures {}

# Endpoints. The flow's constraints may leave inputs untimed on purpose
# (UNTIMED_INPUTS: scan_en and test_mode at the top, which sign-off holds
# by case analysis in each mode). An endpoint that only those inputs reach
# is not counted; any other unconstrained endpoint stops the flow.
set untimed_inputs {}
if { [env_var_exists_and_non_empty UNTIMED_INPUTS] } {
  set untimed_inputs $::env(UNTIMED_INPUTS)
}
sta::redirect_string_begin
set constrained [check_setup -unconstrained_endpoints -verbose]
set listing [sta::redirect_string_end]
if { !$constrained } {
  set unconstrained 0
  set left_untimed 0
  foreach { line name } [regexp -all -inline -line {^  (\S+)$} $listing] {
    set endpoint [get_pins -quiet $name]
    if { $endpoint == "" } {
      set endpoint [get_ports $name]
    }
    set others 0
    set starts [get_fanin -to $endpoint -startpoints_only]
    foreach start $starts {
      if { [lsearch -exact $untimed_inputs [get_full_name $start]] < 0 } {
        incr others
      }
    }
    if { $others > 0 || [llength $starts] == 0 } {
      puts "unconstrained endpoint: $name"
      incr unconstrained
    } else {
      incr left_untimed
    }
  }
  if { $unconstrained > 0 } {
    lappend failures "$unconstrained unconstrained endpoints"
  }
  if { $left_untimed > 0 } {
    utl::info FLW 982 "$left_untimed endpoints reached only from $untimed_inputs are left untimed."
  }
}

# Constraints that matched nothing, as the reader of the synthesis
# constraints reported them
set log [open $::env(LOG_DIR)/1_synth.log]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} [read $log]]
close $log
if { $unmatched > 0 } {
  lappend failures "$unmatched constraints that match nothing (1_synth.log)"
}

# Macros: fixed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [lsearch -exact {FIRM FIXED LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    lappend failures "$name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a net, and each supply net's grid whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] == "NULL" } {
      incr open
    }
  }
}
if { $open > 0 } {
  lappend failures "$open supply pins on no net"
}
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    lappend failures "the grid of $net is not whole"
  }
}

if { [llength $failures] > 0 } {
  utl::error FLW 980 "Placement checks failed: [join $failures {; }]."
}
utl::info FLW 981 "Placement checks passed: endpoints, constraints, macros, supplies."
