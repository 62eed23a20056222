# Flat timing of the top with its partitions linked in, one mode and corner

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "flat: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop { text } {
  puts "flat: $text"
  exit 1
}

# Text that a command reports; a command that fails stops the session.
proc captured { what command } {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $command } error]
  set text [sta::redirect_string_end]
  if { $failed } {
    stop "$what: $error"
  }
  return $text
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set liberty_files [setting FLAT_LIBERTY]
set top [setting FLAT_TOP]
set partition [setting FLAT_PARTITION]
set instances [setting FLAT_INSTANCES]
set partition_clocks [setting FLAT_PARTITION_CLOCKS]
set top_netlist [setting FLAT_TOP_NETLIST]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set partition_spef [setting FLAT_PARTITION_SPEF]
set sdc_files [setting FLAT_SDC]
set out_dir [setting FLAT_OUT]
set report_paths [setting FLAT_REPORT_PATHS]
# Input ports whose worst paths are reported apart, not judged
set report_from [setting FLAT_REPORT_FROM]

foreach file [concat $liberty_files $top_netlist $partition_netlist $top_spef $partition_spef $sdc_files] {
  if { ![file readable $file] } {
    stop "missing file $file"
  }
}
file mkdir $out_dir

# Libraries and netlists
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $partition_netlist
read_verilog $top_netlist
set link_text [captured "the netlists do not link" [list link_design $top]]
set missing [regexp -all -inline -line {module \S+ not found} $link_text]
if { $missing != {} } {
  stop "the netlists do not link: [join [lsort -unique $missing] {, }]"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if { $cell == {} || [get_property $cell ref_name] != $partition
       || ![get_property $cell is_hierarchical] } {
    stop "$instance is not an instance of the netlist of $partition"
  }
}

# Parasitics, each partition's under its instance
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

# Constraints of the mode, with the built tree's latency
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

set summary [open [file join $out_dir summary.tsv] w]
proc record { args } {
  puts $::summary [join $args \t]
}
record session $mode $corner
foreach {name file} [list top_netlist $top_netlist partition_netlist $partition_netlist \
                       top_spef $top_spef partition_spef $partition_spef] {
  record input $name $file [file size $file] [file mtime $file]
}

# The first few names of a list
proc first_names { names } {
  set text [join [lrange $names 0 4] ", "]
  if { [llength $names] > 5 } {
    append text " and [expr { [llength $names] - 5 }] more"
  }
  return $text
}

# Drivers without parasitics, those with loads only. An unread port or an
# unused memory output has no net to annotate.
set annotation [captured "no annotation report" {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if { [regexp {^Found \d+ unannotated drivers} $line] } {
    set listing 1
    continue
  }
  if { [regexp {^Found \d+ partially unannotated drivers} $line] } {
    set listing 2
    continue
  }
  set name [string trim $line]
  if { $listing == 0 || $name == "" } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin != {} } {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if { $net != {} } {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { ![get_property $load is_hierarchical] } {
        incr loads
      }
    }
  }
  if { $listing == 2 || $loads > 0 } {
    lappend unannotated $name
  }
}
record unannotated [llength $unannotated] [first_names $unannotated]

# Unclocked registers and unconstrained endpoints
set setup_text [captured "no constraint report" {check_setup -verbose -no_clock -unconstrained_endpoints}]
set unclocked 0
set unconstrained 0
set section ""
set names(unclocked) {}
set names(unconstrained) {}
foreach line [split $setup_text \n] {
  if { [regexp {There (?:is|are) (\d+) unclocked} $line -> count] } {
    set unclocked $count
    set section unclocked
  } elseif { [regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count] } {
    set unconstrained $count
    set section unconstrained
  } elseif { [regexp {^Warning} $line] } {
    set section ""
  } elseif { $section != "" && [string trim $line] != "" } {
    lappend names($section) [string trim $line]
  }
}
record unclocked $unclocked [first_names $names(unclocked)]
record unconstrained $unconstrained [first_names $names(unconstrained)]

# Group of a pin: the partition instance it lies in, or the top
proc group_of { pin } {
  set name [get_full_name $pin]
  foreach instance $::instances {
    if { [string first "$instance/" $name] == 0 } {
      return $instance
    }
  }
  return top
}

# Setup-like and hold-like checks, with recovery and removal apart
proc check_kind { path_end side } {
  set role [$path_end check_role]
  if { [string match *recovery* $role] } {
    return recovery
  }
  if { [string match *removal* $role] } {
    return removal
  }
  return [expr { $side == "max" ? "setup" : "hold" }]
}

proc path_words { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [list $start $end]
}

# Worst slack by capture clock. The worst path of every path group that
# ends on the clock, so that the clock's own group, the asynchronous group
# and the set_max_delay group each give theirs.
set worst_found {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach side {max min} {
    set best {}
    foreach path_end [find_timing_paths -path_delay $side -to $clock \
                        -group_path_count 1 -endpoint_path_count 1] {
      set kind [check_kind $path_end $side]
      set slack [get_property $path_end slack]
      if { ![dict exists $best $kind] || $slack < [lindex [dict get $best $kind] 0] } {
        dict set best $kind [concat $slack [path_words $path_end]]
      }
    }
    dict for {kind found} $best {
      record clock $clock_name $kind {*}$found
      lappend worst_found [lindex $found 0]
    }
  }
}

# Anything worse than the clocks' worst is reported on its own, with no clock.
foreach side {max min} {
  set worst [worst_slack -$side]
  set least [expr { [llength $worst_found] ? [tcl::mathfunc::min {*}$worst_found] : 1e30 }]
  if { $worst < 1e29 && $worst < $least - 1e-6 } {
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 \
                            -endpoint_path_count 1 -sort_by_slack] 0]
    record clock - [check_kind $path_end $side] [get_property $path_end slack] \
      {*}[path_words $path_end]
  }
}

# Worst setup-like and hold-like path from each named input port, reported
# apart and not judged (the clocks' worst above already count them). A port
# that case analysis holds has none: 'none' is recorded then.
foreach port_name $report_from {
  set port [get_ports -quiet $port_name]
  if { [llength $port] != 1 } {
    stop "no input port $port_name to report from"
  }
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -path_delay $side -from $port -group_path_count 1 \
                            -endpoint_path_count 1 -sort_by_slack] 0]
    if { $path_end == "" } {
      record from $port_name [expr { $side == "max" ? "setup" : "hold" }] none - -
    } else {
      record from $port_name [check_kind $path_end $side] [get_property $path_end slack] \
        {*}[path_words $path_end]
    }
  }
}

# Paths across a partition's pins, clock pins aside
set boundary_pins {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if { [lsearch -exact $partition_clocks [get_property $pin lib_pin_name]] < 0 } {
      lappend boundary_pins $pin
    }
  }
}

# Clock arrival at every register and memory clock pin, midway between early
# and late, for the skew of the boundary paths
set latency_rows {}
set register_arrival [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    set pins [all_registers -clock_pins -edge_triggered -${edge}_clock $clock]
    foreach pin $pins {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if { ![string is double -strict $early] || ![string is double -strict $late] } {
        continue
      }
      set early [expr { $early - $edge_time }]
      set late [expr { $late - $edge_time }]
      set cell [get_cells -of_objects $pin]
      set kind register
      if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
        set kind memory
      }
      dict lappend latency_rows [list $clock_name [group_of $pin] $kind] [list $early $late]
      if { $kind == "register" } {
        dict set register_arrival [get_full_name $cell] [list $clock_name [expr { ($early + $late) / 2 }]]
      }
    }
  }
}

set clocks_file [open [file join $out_dir clocks.tsv] w]
dict for {key values} $latency_rows {
  set earliest [tcl::mathfunc::min {*}[lmap value $values { lindex $value 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap value $values { lindex $value 1 }]]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + ([lindex $value 0] + [lindex $value 1]) / 2 }]
  }
  puts $clocks_file [join [list latency {*}$key [llength $values] \
    [format %.4f $earliest] [format %.4f $latest] [format %.4f [expr { $sum / [llength $values] }]]] \t]
}

# Instance of a pin, none for a port
proc cell_name { pin } {
  if { [catch { get_full_name [get_cells -of_objects $pin] } name] } {
    return ""
  }
  return $name
}

# Worst boundary paths, one to each endpoint, by the groups they join. The
# skew of each register pair on them is kept by the groups and clock.
set pairs [dict create]
set worst_skew [dict create]
foreach side {max min} {
  set rows [dict create]
  foreach path_end [find_timing_paths -path_delay $side -through $boundary_pins \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set key [list [group_of $start_pin] [group_of $end_pin] [check_kind $path_end $side]]
    set slack [get_property $path_end slack]
    if { ![string is double -strict $slack] } {
      continue
    }
    dict lappend rows $key [list $slack {*}[path_words $path_end]]

    # Skew between two registers on one clock, capture minus launch
    set launch [cell_name $start_pin]
    set capture [cell_name $end_pin]
    if { [dict exists $register_arrival $launch] && [dict exists $register_arrival $capture] } {
      lassign [dict get $register_arrival $launch] launch_clock launch_time
      lassign [dict get $register_arrival $capture] capture_clock capture_time
      if { $launch_clock == $capture_clock } {
        set pair_key [list [lindex $key 0] [lindex $key 1] $launch_clock]
        set skew [expr { $capture_time - $launch_time }]
        dict set pairs $pair_key [list $launch $capture] $skew
        set kind [lindex $key 2]
        if { ![dict exists $worst_skew $pair_key $kind]
             || $slack < [lindex [dict get $worst_skew $pair_key $kind] 0] } {
          dict set worst_skew $pair_key $kind [list $slack $skew]
        }
      }
    }
  }
  dict for {key found} $rows {
    set worst [lindex [lsort -real -index 0 $found] 0]
    record boundary {*}$key [llength $found] {*}$worst
  }
  report_checks -path_delay $side -through $boundary_pins -group_path_count $report_paths \
    -format full_clock_expanded -fields {capacitance slew input_pin net} \
    > [file join $out_dir boundary_$side.rpt]
}

dict for {key found} $pairs {
  set values [dict values $found]
  set sum [tcl::mathop::+ {*}$values]
  set row [list skew {*}$key [llength $values] [format %.4f [tcl::mathfunc::min {*}$values]] \
    [format %.4f [expr { $sum / [llength $values] }]] [format %.4f [tcl::mathfunc::max {*}$values]]]
  foreach kind {setup hold} {
    if { [dict exists $worst_skew $key $kind] } {
      lappend row [format %.4f [lindex [dict get $worst_skew $key $kind] 1]]
    } else {
      lappend row -
    }
  }
  puts $clocks_file [join $row \t]
}
puts $clocks_file end
close $clocks_file

record end
close $summary
puts "flat: $mode $corner timed, [llength [get_cells -hierarchical *]] instances"
