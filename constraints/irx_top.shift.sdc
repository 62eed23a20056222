# Inner receiver top level, scan shift

source /opt/signoff/sdc.tcl

# Clocks, all three from the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_adc hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_adc hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode opens the clock gates and takes each reset from its pin.
# scan_en stays free, since the tester switches it between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Port budgets
# The tester drives and strobes every pin at a quarter of the shift period.
proc chain_ports {name first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "$name\[$chain\]"
  }
  return [get_ports $names]
}

proc tester_pins {clock inputs outputs} {
  set_input_delay {*}$clock -max 10.0 $inputs
  set_input_delay {*}$clock -min 0.0 $inputs
  set_output_delay {*}$clock -max 10.0 $outputs
  set_output_delay {*}$clock -min 0.0 $outputs
}

set core [at_mean_arrival clk_core]
set adc [at_mean_arrival clk_adc]
set ahb [at_mean_arrival hclk]

tester_pins $core [concat [get_ports sv_ready] [chain_ports scan_in 0 23]] \
  [concat [get_ports {fe_corr* sv_valid sv_data* sv_subband* sv_last}] [chain_ports scan_out 0 23]]
tester_pins $adc [concat [get_ports adc_*] [chain_ports scan_in 24 24]] [chain_ports scan_out 24 24]
tester_pins $ahb [concat [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}] [chain_ports scan_in 25 25]] \
  [concat [get_ports {hrdata* hreadyout hresp}] [chain_ports scan_out 25 25]]

# Resets
# Test mode takes each reset from its pin straight to every flop of its
# domain (crossings, scheme other in shift). The tester drives the reset
# pins like its other pins, so their recovery and removal are timed against
# the shift clock with the same budget.
set_input_delay {*}$core -max 10.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$adc -max 10.0 [get_ports rst_adc_n]
set_input_delay {*}$adc -min 0.0 [get_ports rst_adc_n]
set_input_delay {*}$ahb -max 10.0 [get_ports hresetn]
set_input_delay {*}$ahb -min 0.0 [get_ports hresetn]

# Scan enable
# The tester switches scan_en between shift and capture with the same budget,
# against each clock, so that its tree and both positions of every scan
# multiplexer are timed at the flops of that clock.
set_input_delay {*}$core -max 10.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$adc -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$adc -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb -min 0.0 -add_delay [get_ports scan_en]

# The pin's delay on one clock also reaches the flops of the other two, where
# the timer sees a crossing, and the tester keeps no phase between the clocks.
# One bound of the shift period from the pin covers every such path. At the
# flops of the delay's own clock it stands in for the setup check, which it
# matches but for the clock's latency. The hold checks stay, cut between
# clocks as for every crossing (below). A bound only between clocks would
# match no path before the chains are stitched, where scan_en reaches only
# the partitions.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 40.0

# Clock-domain crossings
# The chains never mix clocks, so shift moves nothing between them. What
# still crosses (words held for a synchronized request, into memory and
# partition pins) is bounded as in functional mode. The three clocks keep no
# fixed phase on the tester, so hold between them is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core] 8.333
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc] 8.333
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] 8.333
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] 8.333
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_adc] 10.0
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_adc]
set_max_delay -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks hclk] 10.0
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks hclk]
