# Top pins by edge
source [file join [file dirname [info script]] floorplan_util.tcl]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set weights [instances_of $::env(TOP_WEIGHT_MEMORY)]
set register_end [ord::dbu_to_microns [[[lindex $weights 0] getBBox] xMin]]
set gap_start [ord::dbu_to_microns [[[lindex $weights 0] getBBox] xMax]]
set gap_end [ord::dbu_to_microns [[[lindex $weights 1] getBBox] xMin]]

set west [port_names {adc_* clk_adc rst_adc_n fe_corr*}]
set east [port_names {sv_*}]
set ahb [port_names {h*}]
set clock [port_names {clk_core}]
set placed [concat $west $east $ahb $clock]
set north {}
foreach name [port_names *] {
  if { [lsearch -exact $placed $name] < 0 } {
    lappend north $name
  }
}

# AHB-Lite over the register file, west of the weight memories, and
# clk_core in the gap at the middle of the north edge above the root gate
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $ahb -region top:0-$register_end
set_io_pin_constraint -pin_names $clock -region top:$gap_start-$gap_end
set_io_pin_constraint -pin_names $north -region top:*

foreach bus {adc_ln adc_lpe adc_npe adc_cm fe_corr sv_data sv_subband haddr hwdata hrdata} {
  set_io_pin_constraint -pin_names [port_names "${bus}\[*\]"] -group -order
}

# A later release keeps the pins of the one that chip integration already
# holds: with TOP_PIN_POSITIONS set, every signal pin is fixed where that
# file puts it, and the placer above has none left to place.
if { [info exists ::env(TOP_PIN_POSITIONS)] && $::env(TOP_PIN_POSITIONS) ne "" } {
  source $::env(TOP_PIN_POSITIONS)
}
