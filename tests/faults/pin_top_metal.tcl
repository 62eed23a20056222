# deliberate test bug: a signal pin is drawn on TopMetal1, above the
# partition's signal layers
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]

set bterm [$block findBTerm sb_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $top_metal [expr { $x_min - 800 }] [expr { $y_max - 2000 }] \
  [expr { $x_max + 800 }] $y_max
$bpin setPlacementStatus PLACED
write_def $::env(FAULT_OUTPUT)
