# Abstract and timing view of the finished partition, one corner a session
source $::env(SCRIPTS_DIR)/load.tcl
# With several corners loaded every view would get the slow clock-to-output.
# The views SDC has no driving cell, which would enter every arc.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model keeps the tree's own latency, for the top's tree to balance
# against, but no source latency.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
# The abstract's own options stand in the layout tool's hook.
if { [env_var_equals VIEW_ABSTRACT 1] } {
  set ::abstract_lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  source $::env(ABSTRACT_LEF_HOOK)
  if { [env_var_equals VIEW_OPEN_TRACKS 1] } {
    source [file join [file dirname [info script]] open_reserved_tracks.tcl]
    open_reserved_tracks $::abstract_lef_file
  }
}
