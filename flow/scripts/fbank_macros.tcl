# Partition memories, as strips with their pins facing their logic
source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [row_height]
set site [site_width]

# The kit's memories have every signal pin on their south edge, so a strip
# whose pins face north is mirrored (MX).
set delay_line [instances_of $::env(FBANK_DELAY_MEMORY)]
set prototype [instances_of $::env(FBANK_PROTOTYPE_MEMORY)]
set transform [instances_of $::env(FBANK_TRANSFORM_MEMORY)]
if { [llength $delay_line] != 2 || [llength $prototype] != 1 || [llength $transform] != 1 } {
  utl::error FLW 910 "Expected two delay-line memories, one prototype memory and one\
    transform buffer; found [llength $delay_line], [llength $prototype], [llength $transform]."
}
set prototype [lindex $prototype 0]
set transform [lindex $transform 0]

# Delay-line pair in the south-east corner, even words west. The strips stand
# against the east edge, which leaves the west side of the core as the
# channel between the two bands.
set gap [expr { $::env(FBANK_MEMORY_GAP_SITES) * $site }]
set x [$core xMax]
foreach inst [lreverse $delay_line] {
  set x [snap_down [expr { $x - [master_width $inst] }] $site]
  place_fixed $inst $x [$core yMin] MX
  set x [expr { $x - $gap }]
}

# Prototype and transform buffer back to back. The window band takes its
# share of the height left between the strips; the transform band the rest.
set strips [expr { [master_height [lindex $delay_line 0]] \
  + [master_height $prototype] + [master_height $transform] }]
set free [expr { [$core dy] - $strips }]
set window [expr { $free * $::env(FBANK_WINDOW_BAND_SHARE) }]
set y [expr { [$core yMin] + [master_height [lindex $delay_line 0]] + $window }]
set y [snap_down [expr { $y - [$core yMin] }] $row]
set y [expr { $y + [$core yMin] }]

place_fixed $prototype [snap_down [expr { [$core xMax] - [master_width $prototype] }] $site] $y R0

# The buffer stands on the next row line above the prototype. Abutted, the
# two memories' Metal4 supply pins would touch, VDD on VSS.
set y [expr { $y + [master_height $prototype] - [$core yMin] }]
set y [expr { [snap_up $y $row] + [$core yMin] }]
place_fixed $transform [snap_down [expr { [$core xMax] - [master_width $transform] }] $site] $y MX

# The control takes the slip and sample inputs from pins over the west
# channel, within the ports' budget of 3.8 ns. Its registers are kept in the
# channel beside the window band, since the placer may otherwise take them
# 500 um east, where the wire from the pins alone misses the budget (run r17).
set delay_top [[lindex $delay_line 0] getBBox]
set region [odb::dbRegion_create $block west_units]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$delay_top yMax] [[$prototype getBBox] xMin] [[$prototype getBBox] yMin]
set group [odb::dbGroup_create $region west_units]
set kept 0
foreach inst [$block getInsts] {
  foreach unit $::env(FBANK_WEST_UNITS) {
    if { [string match "$unit.*" [$inst getName]] } {
      $group addInst $inst
      incr kept
    }
  }
}
utl::info FLW 904 "$kept registers of $::env(FBANK_WEST_UNITS) kept in the west channel beside the window band."
