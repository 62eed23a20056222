# A placed stage as DEF, with its slack and utilization at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) 2_floorplan.sdc

write_def $::env(STAGE_DEF)

estimate_parasitics -placement
set report [open $::env(STAGE_REPORT) w]
puts $report "stage $::env(STAGE_ODB), wires estimated from the placement"
puts $report [format "setup wns %.3f ns (all corners)" [worst_slack -max]]
puts $report [format "setup tns %.3f ns (all corners)" [total_negative_slack -max]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end \
  >> $::env(STAGE_REPORT)
report_checks -path_delay max -corner slow -sort_by_slack -format full_clock_expanded \
  >> $::env(STAGE_REPORT)
report_design_area >> $::env(STAGE_REPORT)

if { [env_var_equals STAGE_CHECK 1] } {
  source [file join [file dirname [info script]] check_place.tcl]
}
