# deliberate test bug: the prototype memory is flipped, so its pins face
# away from the window band
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}
write_def $::env(FAULT_OUTPUT)
