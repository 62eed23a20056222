# deliberate test bug: one link of scan chain 1 is rewired to a flop of chain
# 2, so chain 1 carries chain 2's data and loses its own head
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

# The scan flop that lies a given number of flops before scan_out[index],
# through buffers and inverters
proc flop_before_out { block index count } {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while { 1 } {
    set inst [[$net getFirstOutput] getInst]
    if { [$inst findITerm SCD] != "NULL" } {
      if { [incr count -1] == 0 } {
        return $inst
      }
      set net [[$inst findITerm SCD] getNet]
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
    }
  }
}

set victim [flop_before_out $block 1 10]
set source [flop_before_out $block 2 10]
set scd [$victim findITerm SCD]
$scd disconnect
$scd connect [[$source findITerm Q] getNet]
puts "fault: [$victim getName]/SCD of chain 1 now takes [$source getName]/Q of chain 2"
write_def $::env(FAULT_OUTPUT)
