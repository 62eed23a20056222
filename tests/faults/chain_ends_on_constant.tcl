# deliberate test bug: the last flop of chain 0 loads a constant, as the
# first stage of a reset synchronizer does
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Back from the port through the output buffers to the flop
set last [[[[$block findBTerm {scan_out[0]}] getNet] getFirstOutput] getInst]
while { [$last findITerm SCD] == "NULL" } {
  foreach iterm [$last getITerms] {
    if { [$iterm isInputSignal] } {
      set last [[[$iterm getNet] getFirstOutput] getInst]
      break
    }
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] chain_fault_tie]
set net [odb::dbNet_create $block chain_fault_one]
[$tie findITerm L_HI] connect $net
set d [$last findITerm D]
$d disconnect
$d connect $net
lassign [$last getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
puts "[$last getName]/D now loads a constant"
write_def $::env(FAULT_OUTPUT)
