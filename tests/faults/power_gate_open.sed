# deliberate test bug: the enable of the root clock gate of clk_core is tied
# high, so the partitions, the combiner and the timing loop stay clocked while
# receive is disabled. The idle power ratio must fail on it.
/u_core_gate\.u_cell/,/);/s/\.GATE([^)]*)/.GATE(1'b1)/
