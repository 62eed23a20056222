# deliberate test bug: every scan input is left open, as before stitching
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

set opened 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if { $scd != "NULL" && [$scd getNet] != "NULL" } {
    $scd disconnect
    incr opened
  }
}
puts "opened $opened scan inputs"
write_def $::env(FAULT_OUTPUT)
