# Partition pins, all on the north edge
source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set transform [lindex [instances_of $::env(FBANK_TRANSFORM_MEMORY)] 0]
set channel_end [ord::dbu_to_microns [[$transform getBBox] xMin]]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Ports that feed the window band through the west channel stand over it.
set west_ports [port_names {clk_core rst_core_n smp_* cfg_* slip_* rx_enable restart}]
set_io_pin_constraint -pin_names $west_ports -region top:0-$channel_end
set other_ports {}
foreach name [port_names *] {
  if { [lsearch -exact $west_ports $name] < 0 } {
    lappend other_ports $name
  }
}
set_io_pin_constraint -pin_names $other_ports -region top:*

foreach bus {smp_data cfg_addr cfg_data sb_data sb_subband} {
  set_io_pin_constraint -pin_names [port_names "${bus}\[*\]"] -group -order
}
