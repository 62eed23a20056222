# Top floorplan: partitions along the south edge, weight memories along the north
source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [site_width]
set row [row_height]

set partitions [instances_of $::env(TOP_PARTITION)]
set weights [instances_of $::env(TOP_WEIGHT_MEMORY)]
if { [llength $partitions] != 4 || [llength $weights] != 3 } {
  utl::error FLW 911 "Expected four partitions and three weight memories;\
    found [llength $partitions] and [llength $weights]."
}

# Partitions, west to east in the order of their names, pins north. They
# span the core's width with equal channels between them.
set count [llength $partitions]
set partition_width [master_width [lindex $partitions 0]]
set channel [snap_down [expr { ([$core dx] - $count * $partition_width) / ($count - 1) }] $site]
if { $channel < 0 } {
  utl::error FLW 913 "The core is [ord::dbu_to_microns [$core dx]] um wide, too narrow for\
    $count partitions of [ord::dbu_to_microns $partition_width] um."
}
set x [$core xMin]
foreach inst $partitions {
  place_fixed $inst $x [$core yMin] R0
  set x_end [expr { $x + [master_width $inst] }]
  set x [expr { $x_end + $channel }]
}
if { $x_end > [$core xMax] } {
  utl::error FLW 912 "The partitions need [ord::dbu_to_microns $x_end] um of the core."
}

# Placement blockages over the channels between partitions, which carry no
# signal of their own and would only hold stray cells
set partition_top [expr { [$core yMin] + [master_height [lindex $partitions 0]] }]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  create_blockage -region [list \
    [ord::dbu_to_microns [[$left getBBox] xMax]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [[$right getBBox] xMin]] [ord::dbu_to_microns $partition_top]]
}

# Weight memories, pins south to the combiner: one west of the middle gap,
# which holds the clk_core pin with the root buffer and gate below it, and
# two east of it
set gap [expr { $::env(TOP_WEIGHT_GAP_SITES) * $site }]
set middle [snap_down [expr { ([$die xMin] + [$die xMax]) / 2 }] $site]
set height [master_height [lindex $weights 0]]
set y [expr { [$core yMax] - $height }]
set y [expr { [snap_down [expr { $y - [$core yMin] }] $row] + [$core yMin] }]
set west [lindex $weights 0]
place_fixed $west [expr { $middle - $gap / 2 - [master_width $west] }] $y R0
set x [expr { $middle + $gap / 2 }]
foreach inst [lrange $weights 1 end] {
  place_fixed $inst $x $y R0
  set x [expr { $x + [master_width $inst] + $gap }]
}
