# Procedures of the scan stitching

# Clock port behind an instance's clock pin, through buffers, inverters and
# clock gates
proc clock_source { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 960 "[$inst getName] has an open clock pin."
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 961 "The clock of [$inst getName] has no driver."
    }
    set driver_inst [$driver getInst]
    set iterm [clock_input $driver_inst]
    if { $iterm == "NULL" } {
      utl::error FLW 962 "The clock of [$inst getName] comes from\
        [$driver_inst getName] ([[$driver_inst getMaster] getName]), which is no\
        buffer, inverter or clock gate."
    }
  }
  utl::error FLW 963 "The clock of [$inst getName] passes over 64 cells."
}

# The input that a clock passes through: CLK of a clock gate, or the only
# input of a buffer or inverter
proc clock_input { inst } {
  set clock [$inst findITerm CLK]
  if { $clock != "NULL" && [$inst findITerm GCLK] != "NULL" } {
    return $clock
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 && [regexp {_(buf|inv)_} [[$inst getMaster] getName]] } {
    return [lindex $inputs 0]
  }
  return NULL
}

# Order flops along bands that alternate in direction. A band is twice the
# mean distance between flops high, which keeps both the jumps along a band
# and those between bands short.
proc snake_order { block flops } {
  set core [$block getCoreArea]
  set count [llength $flops]
  set band [expr { max(1, int(2 * sqrt(double([$core dx]) * [$core dy] / $count))) }]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { ($y - [$core yMin]) / $band }]
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchronizer's first stage loads from another clock's flop or from a
# constant.
proc is_first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 1
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if { [regexp {_tie(hi|lo)$} $master] } {
    return 1
  }
  if { [$driver_inst findITerm SCD] != "NULL" } {
    return [expr { [clock_source $driver_inst] != [clock_source $inst] }]
  }
  return 0
}

# Move the last flop that is no first stage to the end of the chain
proc end_off_synchronizer { members } {
  for { set i [expr { [llength $members] - 1 }] } { $i >= 0 } { incr i -1 } {
    if { ![is_first_stage [lindex $members $i]] } {
      set last [lindex $members $i]
      return [concat [lreplace $members $i $i] [list $last]]
    }
  }
  utl::error FLW 964 "Every flop of a chain is a synchronizer's first stage."
}

proc output_net { block inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

# scan_in[index] -> flops -> scan_out[index]
proc stitch_chain { block index members } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 965 "Chain $index has no scan_in\[$index\] or scan_out\[$index\] port."
  }
  set net [$scan_in getNet]
  if { [llength [$net getITerms]] > 0 } {
    utl::error FLW 966 "scan_in\[$index\] already drives [llength [$net getITerms]] pins."
  }
  set last [lindex $members end]
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    if { $inst != $last } {
      set net [output_net $block $inst]
    }
  }

  # The port loses its tie cell and takes the last flop's Q.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver_inst [$iterm getInst]
    if { ![regexp {_tie(hi|lo)$} [[$driver_inst getMaster] getName]] } {
      utl::error FLW 967 "scan_out\[$index\] is driven by [$driver_inst getName]."
    }
    odb::dbInst_destroy $driver_inst
  }
  set last_q [$last findITerm Q]
  set q_net [$last_q getNet]
  if { $q_net == "NULL" } {
    $last_q connect $out_net
  } else {
    $scan_out connect $q_net
    odb::dbNet_destroy $out_net
  }
}
