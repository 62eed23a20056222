# Read back the hand-off's timing views in a fresh timer session

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

proc stop { text } {
  puts "read-back: $text"
  exit 1
}

# Runs a command; an error or any warning that it reports stops the session.
proc quiet { what command } {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $command } error]
  set text [sta::redirect_string_end]
  if { $failed } {
    stop "$what: $error"
  }
  if { [regexp -line {^Warning.*$} $text warning] } {
    stop "$what: $warning"
  }
  return $text
}

set check [setting READ_CHECK]
set top [setting READ_TOP]
foreach file [setting READ_FILES] {
  if { ![file readable $file] } {
    stop "missing file $file"
  }
}

# Liberty: the block's cell with its pins and timing arcs
if { $check == "liberty" } {
  set file [setting READ_FILES]
  quiet "read_liberty $file" [list read_liberty $file]
  set cell [get_lib_cells -quiet */$top]
  if { [llength $cell] != 1 } {
    stop "$file has no cell $top"
  }
  set pins [get_lib_pins -quiet */$top/*]
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs
  }
  if { [llength $pins] == 0 || $arcs == 0 } {
    stop "$top in $file has [llength $pins] pins and $arcs timing arcs"
  }
  puts "read-back: [file tail $file] holds $top with [llength $pins] pins and $arcs timing arc sets"
  exit 0
}

if { $check != "netlist" } {
  stop "unknown check $check"
}

# Netlists: the top with the partition linked in under each instance
foreach file [setting READ_LIBERTY] {
  quiet "read_liberty $file" [list read_liberty $file]
}
set partition [setting READ_PARTITION]
set instances [setting READ_INSTANCES]
quiet "read_verilog" [list read_verilog [setting READ_PARTITION_NETLIST]]
quiet "read_verilog" [list read_verilog [setting READ_NETLIST]]
quiet "link_design $top" [list link_design $top]
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if { $cell == {} || [get_property $cell ref_name] != $partition
       || ![get_property $cell is_hierarchical] } {
    stop "$instance is not an instance of the netlist of $partition"
  }
}
set ports [llength [get_ports *]]
set leaf_cells [llength [get_cells -hierarchical *]]
puts "read-back: $top linked, $ports ports, $leaf_cells instances with the partitions"

# Parasitics, each partition's under its instance
quiet "read_spef" [list read_spef [setting READ_SPEF]]
foreach instance $instances {
  quiet "read_spef -path $instance" [list read_spef -path $instance [setting READ_PARTITION_SPEF]]
}
# A driver without parasitics counts only where its net has a load; unused
# memory outputs have none.
set annotation [quiet "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  stop "report_parasitic_annotation gave no count: $annotation"
}
set open_drivers 0
set missing {}
foreach { line name } [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pin [get_pins -quiet $name]
  if { $pin == {} } {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $pin != {} && ($net == {} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0) } {
    incr open_drivers
  } else {
    lappend missing $name
  }
}
if { $open_drivers + [llength $missing] != $unannotated || [regexp {Found [1-9]\d* partially} $annotation] } {
  stop "report_parasitic_annotation could not be parsed: [lindex [split $annotation \n] 0]"
}
set nets [llength [get_nets -hierarchical *]]
puts "read-back: $nets nets, parasitics missing on [llength $missing] drivers\
  ($open_drivers more drive no load)"
if { [llength $missing] > 0 } {
  stop "no parasitics for [llength $missing] drivers, such as [lindex $missing 0]"
}

# Constraints, read with no warning
set sdc [setting READ_SDC]
quiet "read_sdc $sdc" [list read_sdc $sdc]
set unconstrained [quiet "check_setup" { check_setup -verbose -unconstrained_endpoints }]
puts "read-back: [file tail $sdc] read, [llength [all_clocks]] clocks"
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
puts "read-back: worst setup slack [format %.3f [worst_slack -max]] ns,\
  worst hold slack [format %.3f [worst_slack -min]] ns (one corner, [setting READ_CORNER])"
