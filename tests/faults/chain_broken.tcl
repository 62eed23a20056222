# deliberate test bug: one scan flop's scan input is disconnected, which
# breaks its chain
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

# The tenth scan flop whose scan input comes from another flop
set seen 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if { $scd == "NULL" || [$scd getNet] == "NULL" } {
    continue
  }
  set driver ""
  foreach iterm [[$scd getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "" && [[$driver getMaster] findMTerm SCD] != "NULL" && [incr seen] == 10 } {
    $scd disconnect
    puts "disconnected [$inst getName]/SCD"
    break
  }
}
write_def $::env(FAULT_OUTPUT)
