# Four-state simulation of the top from power-up, judged from its log

set name $::env(XSTATE_NAME)
set log $::env(XSTATE_LOG)
set expect $::env(XSTATE_EXPECT)
set pattern $::env(XSTATE_PATTERN)

proc finish {verdict text} {
  puts "xstate $::name: $verdict, $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Run
file mkdir [file dirname $log]
set status 0
if {[catch {exec -ignorestderr {*}$::env(XSTATE_COMMAND) >& $log} message options]} {
  set code [lindex [dict get $options -errorcode] 0]
  if {$code eq "CHILDSTATUS"} {
    set status [lindex [dict get $options -errorcode] 2]
  } else {
    finish FAIL "the simulator did not start: $message"
  }
}
if {$status == 124} {
  finish FAIL "the simulation was stopped at its time limit (see $log)"
}

# Verdict, summary and unknown values from the bench
set verdict ""
set summary ""
set errors {}
set channel [open $log]
while {[gets $channel line] >= 0} {
  if {[regexp {^XSTATE (PASS|FAIL)} $line -> word]} {
    set verdict $word
  } elseif {[string match "XSTATE ERROR*" $line]} {
    lappend errors $line
  } elseif {[string match "checked *" $line]} {
    set summary $line
  }
}
close $channel

if {$summary ne ""} {
  puts "xstate $name: $summary"
}
foreach line [lrange $errors 0 2] {
  puts "xstate $name: $line"
}

# A fault must fail on an unknown value, not on a broken build or run
if {$expect eq "fail"} {
  set matched [lsearch -regexp $errors $pattern]
  if {$verdict eq "FAIL" && $matched >= 0} {
    finish PASS "caught as expected ([llength $errors] lines reported)"
  }
  finish FAIL "not caught: verdict '$verdict', exit $status, no line matching '$pattern' (see $log)"
}

if {$status != 0} {
  finish FAIL "the simulator exited with $status (see $log)"
}
if {$verdict ne "PASS" || [llength $errors] > 0} {
  set verdict [expr {$verdict eq "" ? "none" : $verdict}]
  finish FAIL "bench verdict $verdict with [llength $errors] unknown values reported (see $log)"
}
finish PASS "no control output unknown"
