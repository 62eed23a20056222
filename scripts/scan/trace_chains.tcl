# Scan chains of a placed level, traced back from each scan_out, and the files
# that the shift testbench reads

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    puts "trace: $name is not set"
    exit 1
  }
  return $default
}

set def_file [setting SCAN_DEF]
set out_dir [setting SCAN_OUT]
set level [setting SCAN_LEVEL]
set clocks [setting SCAN_CLOCKS]
set resets [setting SCAN_RESETS]
set partition [setting SCAN_PARTITION none]
set partition_table [setting SCAN_PARTITION_TABLE none]
set model_files [setting SCAN_MODEL_FILES]

if { ![file readable $def_file] } {
  puts "trace: no layout $def_file"
  exit 1
}
foreach lef [setting SCAN_LEFS] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set design [$block getName]
file mkdir $out_dir

# Netlist for the simulator
write_verilog [file join $out_dir $design.v]

# Every master needs a model. A partition's model is its own netlist, which
# the top's run adds.
set defined {}
set texts {}
foreach file $model_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  dict set texts $file $text
  foreach {match name} [regexp -all -inline -line {^\s*(?:module|primitive)\s+(\w+)} $text] {
    dict set defined $name $file
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set missing {}
set used_files {}
foreach master [lsort [dict keys $masters]] {
  if { $master == $partition } {
    continue
  }
  if { [dict exists $defined $master] } {
    dict set used_files [dict get $defined $master] 1
  } else {
    lappend missing $master
  }
}
if { [llength $missing] > 0 } {
  puts "trace: no model for [join $missing {, }]"
  exit 1
}

# Files that the models instantiate, such as the memories' cores and the
# cells' primitives
set pending [dict keys $used_files]
while { [llength $pending] > 0 } {
  set file [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict for {name other} $defined {
    if { ![dict exists $used_files $other] && [regexp "\\m$name\\M" [dict get $texts $file]] } {
      dict set used_files $other 1
      lappend pending $other
    }
  }
}

# Chains of the partition, by index: length, status and note
set inner [dict create]
if { $partition_table != "none" } {
  set channel [open $partition_table]
  foreach line [split [read $channel] "\n"] {
    if { [lindex $line 0] == "chain" } {
      lassign $line - index length status note
      dict set inner $index [list $length $status $note]
    } elseif { [lindex $line 0] == "unchained" } {
      set inner_unchained [lindex $line 1]
    }
  }
  close $channel
}

proc bus_index { name base } {
  if { [regexp "^${base}\\\[(\\d+)\\\]$" $name -> index] } {
    return $index
  }
  return ""
}

proc is_buffer { inst } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    }
  }
  return [expr { $inputs == 1 && [regexp {_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]] }]
}

proc buffer_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

# Walk from scan_out[index] back to a port. Each net has one driver, so the
# walk is unique: scan flops through SCD, buffers and inverters through their
# input, and a partition through its own chain.
proc trace_back { block index } {
  global partition inner on_chain
  set length 0
  set inversions 0
  set through {}
  set members {}
  set seen [dict create]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set here "scan_out\[$index\]"
  while { 1 } {
    if { $net == "NULL" } {
      return [list $length broken "$here is open" $through $members]
    }
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        set name [$port getName]
        if { $name != "scan_in\[$index\]" } {
          return [list $length broken "starts at $name" $through $members]
        }
        if { $inversions % 2 } {
          return [list $length broken "inverts" $through $members]
        }
        return [list $length ok "" $through $members]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list $length broken "net [$net getName] before $here has no driver" $through $members]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set pin [[$driver getMTerm] getName]
    if { [dict exists $seen $name] } {
      return [list $length broken "loops at $name" $through $members]
    }
    dict set seen $name 1
    set master [[$inst getMaster] getName]
    if { [$inst findITerm SCD] != "NULL" && [$inst findITerm GCLK] == "NULL" \
           && ($pin == "Q" || $pin == "Q_N") } {
      incr length
      if { $pin == "Q_N" } {
        incr inversions
      }
      set members [linsert $members 0 $name]
      dict set on_chain $name 1
      set here "$name/SCD"
      set net [[$inst findITerm SCD] getNet]
    } elseif { [is_buffer $inst] } {
      if { [regexp {_inv_} $master] } {
        incr inversions
      }
      set here "$name/[[[buffer_input $inst] getMTerm] getName]"
      set net [[buffer_input $inst] getNet]
    } elseif { $master == $partition && [set inner_index [bus_index $pin scan_out]] != "" } {
      if { ![dict exists $inner $inner_index] } {
        return [list $length broken "runs into $name/$pin, a chain the partition lacks" $through $members]
      }
      lassign [dict get $inner $inner_index] inner_length inner_status inner_note
      if { $inner_status != "ok" } {
        return [list $length broken "runs through $name chain $inner_index, which $inner_note" $through $members]
      }
      incr length $inner_length
      set through [linsert $through 0 "$name chain $inner_index"]
      set members [linsert $members 0 "$name:$inner_index"]
      set here "$name/scan_in\[$inner_index\]"
      set net [[$inst findITerm "scan_in\[$inner_index\]"] getNet]
    } else {
      return [list $length broken "$here is driven by $name/$pin ($master)" $through $members]
    }
  }
}

# Chains, numbered by the scan_in ports
set chains {}
foreach bterm [$block getBTerms] {
  set index [bus_index [$bterm getName] scan_in]
  if { $index != "" } {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if { [llength $chains] == 0 } {
  puts "trace: $design has no scan_in port"
  exit 1
}
if { [lindex $chains end] != [llength $chains] - 1 } {
  puts "trace: scan_in of $design is not numbered from 0 without gaps: $chains"
  exit 1
}
foreach index $chains {
  if { [$block findBTerm "scan_out\[$index\]"] == "NULL" } {
    puts "trace: $design has scan_in\[$index\] but no scan_out\[$index\]"
    exit 1
  }
}

set on_chain [dict create]
set table [open [file join $out_dir chains.txt] w]
set member_file [open [file join $out_dir chain_members.txt] w]
set results {}
foreach index $chains {
  lassign [trace_back $block $index] length status note through members
  lappend results [list $index $length $status $note]
  puts $table [list chain $index $length $status $note]
  puts $member_file [concat [list $index] $members]
  set line "trace: chain $index: $length flops"
  if { [llength $through] > 0 } {
    append line " through [join $through {, }]"
  }
  if { $status != "ok" } {
    append line ", broken: $note"
  }
  puts $line
}
close $member_file

# Scan flops that no chain reaches
set unchained {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" && [$inst findITerm GCLK] == "NULL" \
         && ![dict exists $on_chain [$inst getName]] } {
    lappend unchained [$inst getName]
  }
}
set unchained_note ""
if { [llength $unchained] > 0 } {
  set unchained_note "[llength $unchained] scan flops of $design on no chain, such as [lindex $unchained 0]"
}
if { [info exists inner_unchained] && $inner_unchained > 0 } {
  set unchained_note [string trimleft "$unchained_note; $inner_unchained in $partition" "; "]
}
puts $table [list unchained [llength $unchained]]
close $table
if { $unchained_note != "" } {
  puts "trace: $unchained_note"
}

# Chain table for the testbench
proc sv_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set lengths {}
set traced {}
set notes {}
foreach result $results {
  lassign $result index length status note
  lappend lengths $length
  lappend traced [expr { $status == "ok" }]
  lappend notes [sv_string $note]
}
set channel [open [file join $out_dir scan_chains.svh] w]
puts $channel "localparam string LEVEL = [sv_string $level];"
puts $channel "localparam int CHAINS = [llength $chains];"
puts $channel "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $channel "localparam bit TRACED \[CHAINS\] = '{[join $traced {, }]};"
puts $channel "localparam string NOTE \[CHAINS\] = '{[join $notes {, }]};"
puts $channel "localparam string UNCHAINED = [sv_string $unchained_note];"
close $channel

# Device under test with clocks and scan ports brought out. Resets are held
# inactive and other inputs low.
set ports [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  dict set ports $base [$bterm getIoType]
}
set connections {}
dict for {base direction} $ports {
  if { $direction == "OUTPUT" } {
    set signal [expr { $base == "scan_out" ? "scan_out" : "" }]
  } elseif { $direction != "INPUT" } {
    set signal ""
  } elseif { [lsearch -exact $clocks $base] >= 0 } {
    set signal clock
  } elseif { [lsearch -exact $resets $base] >= 0 } {
    set signal "1'b1"
  } elseif { $base in {scan_in scan_en test_mode} } {
    set signal $base
  } else {
    set signal "'0"
  }
  lappend connections "    .$base\($signal\)"
}
set channel [open [file join $out_dir scan_shift_dut.sv] w]
puts $channel "module scan_shift_dut (
  input clock,
  input scan_en,
  input test_mode,
  input \[[expr { [llength $chains] - 1 }]:0\] scan_in,
  output \[[expr { [llength $chains] - 1 }]:0\] scan_out
);
  $design u_dut (
[join $connections ",\n"]
  );
endmodule"
close $channel

# Sources for the simulator; the partition's netlist is added by the caller
set channel [open [file join $out_dir models.f] w]
foreach file [lsort [dict keys $used_files]] {
  puts $channel $file
}
close $channel
exit 0
