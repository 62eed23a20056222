# deliberate test bug: one two-input NAND of the placed partition becomes a
# NOR, so the netlist no longer computes what the RTL does
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

# The first NAND by name
set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_nand2_1" } {
    lappend names [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort $names] 0]]
$inst swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]
puts "fault: [$inst getName] is now [[$inst getMaster] getName]"
write_def $::env(FAULT_OUTPUT)
