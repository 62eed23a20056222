# Synthesis of one level for the layout flow (gatesyn script)
#
# The make include passes everything through the environment, so the same
# script serves the partition and the top.

proc env_list { name } {
  if { [info exists ::env($name)] } { return $::env($name) }
  return {}
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# Libraries, slow corner first for the time unit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Every module kept whole, for an area breakdown by unit. The layout flow
# takes the flat netlist; this one is measured only.
if { [env_list SYNTH_KEEP_HIERARCHY] == 1 } {
  set_keep_hierarchy -all
}

# Sources
set rtl_args [list -top $top -ignore_assertions]
foreach dir [env_list SYNTH_INCLUDE_DIRS] {
  lappend rtl_args -include $dir
}
foreach module [env_list SYNTH_BLACKBOXES] {
  lappend rtl_args -blackbox $module
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_RTL)

# Registers stay as written, so that the RTL checks and the scan swap find
# every flop of the source under its own name and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates carry a test enable, tied by the scan step to test_mode.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) \
  -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Constraints
set sdc_args {}
foreach dir [env_list SYNTH_SDC_DIRS] {
  lappend sdc_args -read_dir $dir
}
read_sdc {*}$sdc_args $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
write_netlist $out_dir/$top.v
