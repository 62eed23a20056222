# deliberate test bug: a buffer is placed just above a memory, inside its
# halo
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_buf_1" } {
    $inst setLocation [expr { [$box xMin] + 48000 }] [$box yMax]
    break
  }
}
puts "[$inst getName] moved into the halo"
write_def $::env(FAULT_OUTPUT)
