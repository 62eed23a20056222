# Inner receiver top level, functional mode

source /opt/signoff/sdc.tcl

# clk_core: partitions, FIFO read sides, combiner, timing recovery, bridge
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_adc: sample capture and FIFO write sides
create_clock -name clk_adc -period 16.0 [get_ports clk_adc]
set_clock_uncertainty -setup 0.48 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

# hclk: AHB-Lite slave and register file
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan held off in functional mode, since shift is timed in its own mode.
# The flow reads this file with irx_scan_free set, so that both pins stay
# free there and the shift paths get hold repair at the functional periods.
if {![info exists ::irx_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

set core [at_mean_arrival clk_core]
set adc [at_mean_arrival clk_adc]
set ahb [at_mean_arrival hclk]

# West edge: samples and symbol start
set samples [get_ports adc_*]
set_input_delay {*}$adc -max 6.4 $samples
set_input_delay {*}$adc -min 0.0 $samples

# West edge: sample-clock correction
set correction [get_ports fe_corr*]
set_output_delay {*}$core -max 3.75 $correction
set_output_delay {*}$core -min 0.0 $correction

# East edge: soft values
set_input_delay {*}$core -max 3.75 [get_ports sv_ready]
set_input_delay {*}$core -min 0.0 [get_ports sv_ready]
set soft_values [get_ports {sv_valid sv_data* sv_subband* sv_last}]
set_output_delay {*}$core -max 3.75 $soft_values
set_output_delay {*}$core -min 0.0 $soft_values

# North edge: AHB-Lite
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$ahb -max 5.0 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$ahb -max 5.0 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# Scan pins
# Chains 0 to 23 run on clk_core (0 to 19 through the partitions), chain 24
# on clk_adc and chain 25 on hclk.
proc chain_ports {name first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "$name\[$chain\]"
  }
  return [get_ports $names]
}

set core_scan_inputs [concat [get_ports {scan_en test_mode}] [chain_ports scan_in 0 23]]
set_input_delay {*}$core -max 4.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 4.0 [chain_ports scan_out 0 23]
set_output_delay {*}$core -min 0.0 [chain_ports scan_out 0 23]
set_input_delay {*}$adc -max 4.0 [chain_ports scan_in 24 24]
set_input_delay {*}$adc -min 0.0 [chain_ports scan_in 24 24]
set_output_delay {*}$adc -max 4.0 [chain_ports scan_out 24 24]
set_output_delay {*}$adc -min 0.0 [chain_ports scan_out 24 24]
set_input_delay {*}$ahb -max 4.0 [chain_ports scan_in 25 25]
set_input_delay {*}$ahb -min 0.0 [chain_ports scan_in 25 25]
set_output_delay {*}$ahb -max 4.0 [chain_ports scan_out 25 25]
set_output_delay {*}$ahb -min 0.0 [chain_ports scan_out 25 25]

# Resets
# rst_core_n and rst_adc_n are asserted asynchronously and released through a
# two-stage synchronizer in their own domain (crossings, scheme reset; the
# bench's runs rst_core and rst_adc assert each one alone in mid-traffic).
# Each pin therefore gets a bound of its domain's period and no hold check.
# With test_mode free in the flow the pin also reaches every flop of its
# domain, within the same bound.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 8.333
set_max_delay -ignore_clock_latency -from [get_ports rst_adc_n] 16.0

# Shift mode times the pins' removal from a minimum input delay of 0 at the
# registers' mean clock arrival, and the synchronizers' first stages hang on
# the free-running tree, behind that mean. The flow keeps this check, so
# that hold repair pads the pins' paths into the synchronizers.
if {[info exists ::irx_scan_free]} {
  set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
  set_input_delay {*}$adc -min 0.0 [get_ports rst_adc_n]
} else {
  set_false_path -hold -from [get_ports {rst_core_n rst_adc_n}]
}

# The AHB system releases hresetn in step with hclk, and the pin goes
# straight to the hclk flops. It is an input of hclk with the other AHB
# inputs' budget, so recovery and removal at those flops are timed from it.
set_input_delay {*}$ahb -max 5.0 [get_ports hresetn]
set_input_delay {*}$ahb -min 0.0 [get_ports hresetn]

# Clock-domain crossings
# The three clocks are asynchronous. Every signal between them passes a
# two-stage synchronizer, a Gray-coded FIFO pointer, or a word that is held
# while a synchronized request or pointer announces it (crossings check,
# [[crossing]] entries of irx_top.toml; the bench's reset, toggle and weights
# runs move every one of them). A bound of the shorter period keeps
# the bits of a Gray pointer within one cycle of each other and a held word
# settled before it is announced. Hold has no meaning between the clocks.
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
