# Filter-bank partition, scan shift

source /opt/signoff/sdc.tcl

# clk_core, from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode opens the clock gates and takes the reset from its pin. scan_en
# stays free, since the tester switches it between shift and capture, so that
# its tree and both positions of every scan multiplexer are timed.
set_case_analysis 1 [get_ports test_mode]

# Port budgets
# The tester drives and strobes every pin at a quarter of the shift period.
set core [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n smp_valid smp_data* smp_sym_start slip_req slip_dir sb_ready
  cfg_valid cfg_addr* cfg_data* rx_enable restart scan_en scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$core -max 10.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 10.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs
