# One testbench run on the gate-level netlist: its verdict and power window,
# its activity over that window, and the power under that activity

set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
file mkdir $out
set figures_file [file join $out figures.txt]
file delete -force $figures_file

proc fail {text} {
  puts "power $::run: FAIL, $text"
  exit 1
}

# Runs a command into a log; returns its exit status
proc run_logged {command log} {
  if {[catch {exec -ignorestderr {*}$command >& $log} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      fail "the command did not start: $message"
    }
    return [lindex $code 2]
  }
  return 0
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Plain run: verdict and window
set bench_log [file join $out bench.log]
set started [clock seconds]
set status [run_logged "$::env(POWER_SIM_RUN) +test=$run" $bench_log]
set bench_seconds [expr {[clock seconds] - $started}]
if {$status == 124} {
  fail "the bench run was stopped at its time limit (see $bench_log)"
}
set verdict none
set from ""
set to ""
foreach line [read_lines $bench_log] {
  if {[regexp {^BENCH (PASS|FAIL)} $line -> word]} {
    set verdict $word
  } elseif {[regexp {^FIGURE power_from_ns ([0-9]+)} $line -> value]} {
    set from $value
  } elseif {[regexp {^FIGURE power_to_ns ([0-9]+)} $line -> value]} {
    set to $value
  }
}
if {$status != 0 && $verdict eq "PASS"} {
  set verdict FAIL
}
set window_source bench
if {[llength $::env(POWER_WINDOW)] == 2} {
  lassign $::env(POWER_WINDOW) from to
  set window_source "given by hand"
}
puts "power $run: bench $verdict in $bench_seconds s"
if {$from eq "" || $to eq "" || $to <= $from} {
  fail "the run printed no power window (power_from_ns '$from', power_to_ns '$to'; see $bench_log)"
}

# Activity over the window, dumped by a second run that ends there
set activity [file join $out activity.vcd]
set dump_log [file join $out dump.log]
file delete -force $activity
set started [clock seconds]
set status [run_logged "$::env(POWER_SIM_DUMP) +test=$run +activity_from_ns=$from +activity_to_ns=$to +activity_file=$activity" $dump_log]
set dump_seconds [expr {[clock seconds] - $started}]
set dumped_to ""
foreach line [read_lines $dump_log] {
  regexp {^ACTIVITY window \S+ ns to (\S+) ns} $line -> dumped_to
}
if {![file exists $activity] || $dumped_to eq ""} {
  fail "the activity was not dumped (exit $status, see $dump_log)"
}
if {$dumped_to < $to - 1.0} {
  fail "the activity ends at $dumped_to ns, before the window's end at $to ns (see $dump_log)"
}
# The memory models' real variables change to fractional times, whose
# values the timing tool's activity reader can't parse (stoll). No power
# depends on them, so their value changes are dropped.
set filtered $activity.tmp
if {[catch {exec grep -v {^r} $activity > $filtered} message]} {
  fail "the activity could not be filtered ($message)"
}
file rename -force $filtered $activity
set activity_mb [expr {[file size $activity] / 1048576}]
puts "power $run: window $from to $to ns ($window_source), activity $activity_mb MB in $dump_seconds s"

# Power
set power_log [file join $out power.log]
set env(POWER_ACTIVITY) $activity
set env(POWER_JSON) [file join $out power.json]
set started [clock seconds]
set status [run_logged "$::env(POWER_STA) $::env(POWER_STA_SCRIPT)" $power_log]
set power_seconds [expr {[clock seconds] - $started}]
set figures [dict create run $run bench $verdict from_ns $from to_ns $to window $window_source \
  corner $::env(POWER_CORNER) netlists $::env(POWER_NETLISTS)]
foreach line [read_lines $power_log] {
  if {[regexp {^POWER (\w+) (\S+)$} $line -> key value]} {
    dict set figures $key $value
  }
}
foreach key {standard_cell_mw macro_mw total_mw pins_annotated pins_unannotated unbound_cells} {
  if {![dict exists $figures $key]} {
    fail "the power report has no $key (exit $status, see $power_log)"
  }
}
if {$status != 0} {
  fail "the power session exited with $status (see $power_log)"
}
if {[dict get $figures unbound_cells] > 0} {
  fail "[dict get $figures unbound_cells] instances have no cell in the libraries (see $power_log)"
}

# Figures for the ratio; the dump is large and is kept only on request
set channel [open $figures_file w]
dict for {key value} $figures {
  puts $channel [list $key $value]
}
close $channel
if {![info exists ::env(POWER_KEEP_ACTIVITY)]} {
  file delete $activity
}
puts [format "power %s: standard cells %.3f mW, macros %.3f mW, power in %d s" $run \
  [dict get $figures standard_cell_mw] [dict get $figures macro_mw] $power_seconds]
