# Procedures on the clock network, by the cells' pins

# A buffer or inverter: one signal input and one signal output
proc is_buffer_like { master } {
  if { [$master getType] != "CORE" } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0 } {
      continue
    }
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
  return [expr { [$master isBlock] && [info exists ::env(TOP_PARTITION)] \
    && [$master getName] == $::env(TOP_PARTITION) }]
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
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

proc load_count { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Nets of the clock ports that the constraints name
proc clock_root_nets { block } {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
        lappend nets [$bterm getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

# The clock network below a root, through buffers, inverters and clock
# gates, as a dict of net name -> name of the net that drives its driver
proc clock_tree_parents { root } {
  set parent [dict create [$root getName] ""]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [is_buffer_like $master] \
          || ([is_clock_gate $master] && [[$iterm getMTerm] getName] == "CLK") } {
        set next [output_net $inst]
        if { $next != "NULL" && ![dict exists $parent [$next getName]] } {
          dict set parent [$next getName] [$net getName]
          lappend queue $next
        }
      }
    }
  }
  return $parent
}

# Trunk nets: every net on the way from a root to a partition clock pin or
# to the input of a buffer or inverter that drives further cells. Nets that
# reach only register, memory and clock-gate pins are leaves.
proc clock_trunk_nets { block } {
  set trunk [dict create]
  foreach root [clock_root_nets $block] {
    set parent [clock_tree_parents $root]
    foreach name [dict keys $parent] {
      set net [$block findNet $name]
      set is_end 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if { [is_partition $master] } {
          set is_end 1
        } elseif { [is_buffer_like $master] } {
          set next [output_net [$iterm getInst]]
          if { $next != "NULL" && [load_count $next] > 0 } {
            set is_end 1
          }
        }
      }
      if { !$is_end } {
        continue
      }
      while { $name != "" && ![dict exists $trunk $name] } {
        dict set trunk $name 1
        set name [dict get $parent $name]
      }
    }
  }
  return [dict keys $trunk]
}
