# Standard-cell power of a gate-level netlist under one run's activity

package require json

# Libraries and netlists
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# Every leaf instance needs a cell, or its power is silently missing
set unbound 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    incr unbound
    if {$unbound <= 5} {
      puts "POWER unbound [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
puts "POWER unbound_cells $unbound"

foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}

# Clock network. A netlist before its clock tree has unbuffered clock nets
# whose computed transitions of 100 ns and more would cap the activity that
# the simulation gives them, so we take ideal clocks and give the outputs of
# the clock gates the same ideal transition.
set spef_pairs $::env(POWER_SPEF)
if {[llength $spef_pairs] > 0} {
  foreach {path spef} $spef_pairs {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  set_propagated_clock [all_clocks]
  puts "POWER clock_network propagated"
} else {
  set ideal $::env(POWER_IDEAL_TRANSITION_NS)
  set_clock_transition $ideal [all_clocks]
  set gates {}
  foreach name $::env(POWER_CLOCK_GATE_CELLS) {
    set gates [concat $gates [get_cells -quiet -hierarchical -filter "ref_name == $name" *]]
  }
  set gated [get_pins -quiet -of_objects $gates -filter "direction == output"]
  if {[llength $gated] > 0} {
    set_assigned_transition $ideal $gated
  }
  puts "POWER clock_network ideal"
  puts "POWER clock_gate_outputs [llength $gated]"
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*vcd\s+([0-9]+)} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^\s*unannotated\s+([0-9]+)} $line -> count]} {
    set unannotated $count
  }
}
puts "POWER pins_annotated $annotated"
puts "POWER pins_unannotated $unannotated"

# Power by group; macros and pads are not standard cells
set json_file $::env(POWER_JSON)
report_power -format json -digits 6 > $json_file
set channel [open $json_file]
set groups [json::json2dict [read $channel]]
close $channel
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set key [string tolower $group]
  puts "POWER ${key}_mw [expr {[dict get $groups $group total] * 1e3}]"
}
set standard [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]
puts "POWER standard_cell_mw [expr {$standard * 1e3}]"
