# Clock trunks on Metal4 and Metal5 at double spacing, after the tree is built
source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The tree builder's own rule stays off (clock_tree_synthesis -apply_ndr
# none), since this one replaces it.

# Double spacing, width as drawn, on the two trunk layers
set rule clock_trunk
if { [$block findNonDefaultRule $rule] == "NULL" } {
  create_ndr -name $rule -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *1}
}

# Clock nets, forward from each clock port through buffers, inverters and
# clock gates
proc clock_nets { block } {
  set found {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
        lappend queue [$bterm getNet]
      }
    }
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      if { [clock_input $inst] != $iterm } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# A leaf net reaches a clock pin of a register or a memory. A partition's
# clock pin ends a trunk instead.
proc is_leaf_net { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [clock_input $inst] == $iterm } {
      continue
    }
    if { [info exists ::env(TOP_PARTITION)] \
        && [[$inst getMaster] getName] == $::env(TOP_PARTITION) } {
      continue
    }
    return 1
  }
  return 0
}

set ::clock_trunk_nets {}
foreach net [clock_nets $block] {
  if { [is_leaf_net $net] } {
    continue
  }
  assign_ndr -ndr $rule -net [$net getName]
  lappend ::clock_trunk_nets [$net getName]
}

# The router keeps the trunks on Metal4 and Metal5: the tool's own command
# for that stands in the hook.
set_routing_layers -clock Metal4-Metal5
source $::env(CLOCK_TRUNK_LAYERS_HOOK)
utl::info FLW 970 "[llength $::clock_trunk_nets] clock trunk nets on Metal4 and Metal5\
  at double spacing."
