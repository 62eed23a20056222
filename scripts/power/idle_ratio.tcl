# Idle standard-cell power against the sustained workload's

set limit $::env(POWER_LIMIT_PCT)
set expect $::env(POWER_EXPECT)
set report $::env(POWER_REPORT)

proc read_figures {file} {
  if {![file exists $file]} {
    puts "idle power: FAIL, no figures in $file"
    exit 1
  }
  set channel [open $file]
  set figures [dict create]
  while {[gets $channel line] >= 0} {
    dict set figures {*}$line
  }
  close $channel
  return $figures
}

set workload [read_figures $::env(POWER_WORKLOAD)]
set idle [read_figures $::env(POWER_IDLE)]

proc coverage {figures} {
  set annotated [dict get $figures pins_annotated]
  set total [expr {$annotated + [dict get $figures pins_unannotated]}]
  return [expr {$total > 0 ? 100.0 * $annotated / $total : 0.0}]
}

set full [dict get $workload standard_cell_mw]
set quiet [dict get $idle standard_cell_mw]
set ratio [expr {$full > 0 ? 100.0 * $quiet / $full : 1e9}]

# Verdict: the ratio, and both runs whole
set problems {}
if {$ratio > $limit} {
  lappend problems [format "idle is %.1f%% of full load, over %s%%" $ratio $limit]
}
foreach figures [list $workload $idle] {
  set run [dict get $figures run]
  if {[dict get $figures bench] ne "PASS"} {
    lappend problems "the $run run ends with bench verdict [dict get $figures bench]"
  }
  if {[dict get $figures window] ne "bench"} {
    lappend problems "the $run window was [dict get $figures window]"
  }
  if {[coverage $figures] < 100.0} {
    lappend problems [format "the $run activity covers %.2f%% of the pins" [coverage $figures]]
  }
}
if {[dict get $workload corner] ne [dict get $idle corner]} {
  lappend problems "the runs were taken at different corners"
}

# Report
set lines {}
lappend lines "Idle power ratio"
lappend lines ""
lappend lines "corner      [dict get $idle corner]"
lappend lines "netlists    [dict get $idle netlists]"
if {[dict get $idle netlists] ne [dict get $workload netlists]} {
  lappend lines "            workload on [dict get $workload netlists]"
}
lappend lines ""
lappend lines [format "%-10s %14s %12s %15s %16s %10s" run standard_mW macro_mW window_ns pins_annotated bench]
foreach figures [list $workload $idle] {
  lappend lines [format "%-10s %14.3f %12.3f %15s %16s %10s" [dict get $figures run] \
    [dict get $figures standard_cell_mw] [dict get $figures macro_mw] \
    "[dict get $figures from_ns]-[dict get $figures to_ns]" \
    [format "%.2f%%" [coverage $figures]] [dict get $figures bench]]
}
lappend lines ""
lappend lines [format "ratio       %.2f%% (limit %s%%)" $ratio $limit]
foreach problem $problems {
  lappend lines "problem     $problem"
}
set verdict [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
lappend lines "verdict     $verdict"

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# A planted fault must fail on the ratio itself
if {$expect eq "fail"} {
  if {$ratio > $limit} {
    puts "idle power fault: caught, the ratio is over the limit"
    exit 0
  }
  puts "idle power fault: NOT CAUGHT, the ratio stays under the limit"
  exit 1
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
