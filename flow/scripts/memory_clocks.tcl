# Memory clock pins taken off the clock before the tree is built and hung on
# the register tree after it
source [file join [file dirname [info script]] clock_util.tcl]

# The tree builder would give the memories a branch of their own, balanced
# apart from the registers'. ::memory_clock_pins keeps {instance pin net}
# for the step after the tree.
proc detach_memory_clocks { } {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach root [clock_root_nets $block] {
    lappend clock_nets {*}[dict keys [clock_tree_parents $root]]
  }
  set ::memory_clock_pins {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $::env(CLOCK_MEMORY_MASTERS) [[$inst getMaster] getName]] < 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" \
          || [lsearch -exact $clock_nets [$net getName]] < 0 } {
        continue
      }
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 972 "[llength $::memory_clock_pins] memory clock pins held off the tree."
}

# Leaf nets of the tree below a net, not behind a clock gate, with their
# load count and driver
proc register_leaf_nets { block root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer_like [$inst getMaster]] } {
        set next [output_net $inst]
        if { $next != "NULL" } {
          lappend queue $next
        }
      } else {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if { $sinks > 0 && $driver != "NULL" } {
      lappend leaves [list $net [load_count $net] [$driver getInst]]
    }
  }
  return $leaves
}

# Each memory gets a buffer of its own beside its clock pins, a twin of the
# nearest leaf buffer on that buffer's input net, so that its clock arrives
# with the registers'. A leaf net itself seldom has room under the fanout
# limit.
proc attach_memory_clocks { } {
  set block [ord::get_db_block]
  set max_fanout $::env(CLOCK_MAX_FANOUT)
  set by_inst [dict create]
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin net_name
    dict lappend by_inst [list $inst_name $net_name] $pin
  }
  dict for {key pins} $by_inst {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y

    set best ""
    set best_distance 0
    foreach leaf [register_leaf_nets $block $root] {
      lassign $leaf net loads driver
      set input_net [[clock_input_pin $driver] getNet]
      if { $input_net == "NULL" || [load_count $input_net] + 1 > $max_fanout } {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $driver
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 973 "No leaf buffer of $net_name has room for a twin beside $inst_name."
    }

    set master [$best getMaster]
    set twin [odb::dbInst_create $block $master "${inst_name}_clock_buffer"]
    set net [odb::dbNet_create $block "${inst_name}_clock"]
    $net setSigType CLOCK
    [clock_input_pin $twin] connect [[clock_input_pin $best] getNet]
    [output_pin $twin] connect $net
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    utl::info FLW 974 [format "%s (%s) on a twin of %s (%s), %.1f um away" $inst_name \
      [join $pins ,] [$best getName] [$master getName] [ord::dbu_to_microns $best_distance]]
  }
}

proc clock_input_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
