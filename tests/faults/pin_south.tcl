# deliberate test bug: a partition pin is moved from the north edge to the
# south edge
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm sb_last]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x_min [$box xMin]
set x_max [$box xMax]
set height [expr { [$box yMax] - [$box yMin] }]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x_min [$die yMin] $x_max [expr { [$die yMin] + $height }]
$bpin setPlacementStatus PLACED
write_def $::env(FAULT_OUTPUT)
