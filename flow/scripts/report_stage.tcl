# Timing, cells and area of a saved stage, at each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Wires as the stage knows them
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  spef { read_spef $::env(STAGE_SPEF) }
  extraction {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(STAGE_SPEF)
    read_spef $::env(STAGE_SPEF)
  }
}

if { [env_var_exists_and_non_empty STAGE_DEF] } {
  write_def $::env(STAGE_DEF)
}

# Standard cells without fill, and their area
set cells 0
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [expr { double($area) / $dbu / $dbu }]

set figures [open $::env(STAGE_FIGURES) w]
foreach corner $::env(CORNERS) {
  puts $figures [format "%s setup %.3f %.3f hold %.3f %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $figures [format "cells %d area %.0f" $cells $area]
close $figures

set report [open $::env(STAGE_REPORT) w]
puts $report "$::env(STAGE_ODB), wires from $::env(STAGE_PARASITICS)"
close $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end \
    >> $::env(STAGE_REPORT)
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end \
    >> $::env(STAGE_REPORT)
}
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} \
  >> $::env(STAGE_REPORT)
report_checks -path_delay min -corner fast -format full_clock_expanded \
  >> $::env(STAGE_REPORT)
report_clock_latency >> $::env(STAGE_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_REPORT)
report_design_area >> $::env(STAGE_REPORT)
