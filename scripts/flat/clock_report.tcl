# Clock latency of each level's registers and skew across the partitions' pins, from the flat sessions

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "flat clocks: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set out_dir [setting FLAT_OUT]
set sessions [setting FLAT_CLOCK_SESSIONS]
set groups [concat top [setting FLAT_INSTANCES]]

foreach session $sessions {
  set file [file join $out_dir $session clocks.tsv]
  if { ![file readable $file] } {
    puts "flat clocks: FAIL, no results of session $session ($file)"
    exit 1
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if { [lindex $lines end] != "end" } {
    puts "flat clocks: FAIL, the results of session $session are cut short ($file)"
    exit 1
  }
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      latency { lappend latency($session) [lrange $fields 1 end] }
      skew { lappend skew($session) [lrange $fields 1 end] }
      default {
        puts "flat clocks: FAIL, unread line in $file: $line"
        exit 1
      }
    }
  }

  # Every level must have clocked registers.
  foreach group $groups {
    set found 0
    foreach row [expr { [info exists latency($session)] ? $latency($session) : {} }] {
      if { [lindex $row 1] == $group && [lindex $row 2] == "register" } {
        set found 1
      }
    }
    if { !$found } {
      puts "flat clocks: FAIL, $group has no clocked registers in session $session"
      exit 1
    }
  }
}

# Latency at the register and memory clock pins
puts "Clock latency (ns): earliest early arrival, latest late arrival, and the mean of each pin's"
puts "midpoint between the two."
puts [format "%-6s %-17s %-9s %-9s %-8s %6s %8s %8s %8s" mode corner clock group pins count earliest latest mean]
foreach session $sessions {
  regexp {^([^_]+)_(.+)$} $session -> mode corner
  foreach row [lsort -index 0 $latency($session)] {
    lassign $row clock group kind count earliest latest mean
    puts [format "%-6s %-17s %-9s %-9s %-8s %6s %8s %8s %8s" $mode $corner $clock $group $kind \
      $count $earliest $latest $mean]
  }
}

# Skew on register-to-register paths across the partitions' pins
puts ""
puts "Skew (ns) between register pairs on one clock on paths across the partitions' pins, one"
puts "path to each endpoint: capture midpoint minus launch midpoint, over all pairs and on the"
puts "setup and hold paths of least slack."
puts [format "%-6s %-17s %-9s %-21s %6s %8s %8s %8s %8s %8s" mode corner clock "from -> to" \
  pairs min mean max setup hold]
foreach session $sessions {
  regexp {^([^_]+)_(.+)$} $session -> mode corner
  if { ![info exists skew($session)] } {
    puts "$mode/$corner: no register-to-register path across a partition's pins"
    continue
  }
  foreach row [lsort -index 2 [lsort -index 1 [lsort -index 0 $skew($session)]]] {
    lassign $row from to clock count minimum mean maximum setup hold
    puts [format "%-6s %-17s %-9s %-21s %6s %8s %8s %8s %8s %8s" $mode $corner $clock "$from -> $to" \
      $count $minimum $mean $maximum $setup $hold]
  }
}
puts "flat clocks: reported [llength $sessions] sessions"
