# Filter-bank partition, functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan held off in functional mode, since shift is timed in its own mode.
# The flow reads this file with irx_scan_free set, so that both pins stay
# free there and the shift paths get hold repair at the functional period.
if {![info exists ::irx_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Port budgets
# Every port is on clk_core and meets a register of the top. Wires across the
# top band to the far partition take about 2 ns, so the top keeps 4.5 ns of
# the period on each side and the partition gets the rest.
set core [at_mean_arrival clk_core]
set input_budget 4.5
set output_budget 4.5

proc core_inputs {names} {
  global core input_budget
  set_input_delay {*}$core -max $input_budget [get_ports $names]
  set_input_delay {*}$core -min 0.0 [get_ports $names]
}

proc core_outputs {names} {
  global core output_budget
  set_output_delay {*}$core -max $output_budget [get_ports $names]
  set_output_delay {*}$core -min 0.0 [get_ports $names]
}

# Reset, released synchronously by the top
core_inputs rst_core_n

# Sample stream
core_inputs {smp_valid smp_data* smp_sym_start}
core_outputs smp_ready

# Window slip
core_inputs {slip_req slip_dir}

# Subband stream
core_inputs sb_ready
core_outputs {sb_valid sb_data* sb_subband* sb_last}

# Prototype port
core_inputs {cfg_valid cfg_addr* cfg_data*}
core_outputs cfg_ready

# Enable, restart and status
core_inputs {rx_enable restart}
core_outputs {sts_idle sts_primed sts_overrun}

# Scan
core_inputs {scan_en test_mode scan_in*}
core_outputs scan_out*
