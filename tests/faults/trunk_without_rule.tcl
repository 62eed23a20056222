# deliberate test bug: a clock root buffer is added, and the trunk net from
# the clock port to it has no non-default rule
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

set port_net [[$block findBTerm clk_core] getNet]
set buffered [odb::dbNet_create $block clk_core_fault]
$buffered setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_core_fault_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $buffered
set pin [[$block findBTerm clk_core] getBBox]
$buffer setLocation [$pin xMin] [expr { [[$block getCoreArea] yMax] - 4 * 3780 }]
$buffer setPlacementStatus PLACED
write_def $::env(FAULT_OUTPUT)
