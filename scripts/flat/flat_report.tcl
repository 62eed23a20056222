# Flat timing across the hierarchy: slack of every session, against each level alone

package require json

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    puts "flat timing: FAIL, $name is not set"
    exit 1
  }
  return $default
}

set out_dir [setting FLAT_OUT]
set sessions [setting FLAT_SESSIONS]
set alone_reports [setting FLAT_ALONE_REPORTS none]
set sources [setting FLAT_SOURCES none]
set report_from [setting FLAT_REPORT_FROM none]
if { $report_from == "none" } {
  set report_from {}
}
set kinds {setup hold recovery removal}

proc kind_order { first second } {
  expr { [lsearch $::kinds $first] - [lsearch $::kinds $second] }
}

proc number { value } {
  if { [string is double -strict $value] } {
    return [format %.3f $value]
  }
  return $value
}

# Sessions
set failures {}
foreach session $sessions {
  set file [file join $out_dir $session summary.tsv]
  if { ![file readable $file] } {
    puts "flat timing: FAIL, no results of session $session ($file)"
    exit 1
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if { [lindex $lines end] != "end" } {
    puts "flat timing: FAIL, the results of session $session are cut short ($file)"
    exit 1
  }
  foreach line $lines {
    set fields [split $line \t]
    set rest [lrange $fields 1 end]
    switch -- [lindex $fields 0] {
      clock { lappend clock_rows($session) $rest }
      boundary { lappend boundary_rows($session) $rest }
      from { lappend from_rows($session) $rest }
      unannotated - unclocked - unconstrained {
        set count([lindex $fields 0],$session) $rest
      }
      input {
        # Netlists are the same in every session, parasitics in every session of a corner.
        lassign $rest name path size time
        regexp {^[^_]+_(.+)$} $session -> corner
        set scope [expr { [string match *_netlist $name] ? "" : $corner }]
        dict set stamps [list $name $scope] "$path $size $time" 1
      }
      session - end {}
      default {
        puts "flat timing: FAIL, unread line in $file: $line"
        exit 1
      }
    }
  }
  foreach name {unannotated unclocked unconstrained} {
    if { ![info exists count($name,$session)] } {
      puts "flat timing: FAIL, session $session gave no count of $name pins"
      exit 1
    }
  }
}

if { ![info exists stamps] } {
  puts "flat timing: FAIL, the sessions name no input files"
  exit 1
}
dict for {key found} $stamps {
  if { [dict size $found] > 1 } {
    puts "flat timing: FAIL, the sessions read different versions of the [lindex $key 0]:"
    foreach stamp [dict keys $found] {
      puts "  $stamp"
    }
    exit 1
  }
}

# Each level alone, from its sign-off report where there is one
set alone_names {}
foreach entry $alone_reports {
  if { $entry == "none" } {
    continue
  }
  lassign [split $entry =] level path
  lappend alone_names $level
  set alone($level) {}
  if { [file readable $path] } {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if { [catch { dict get [json::json2dict $text] figures } figures] } {
      puts "flat timing: FAIL, unread sign-off report $path: $figures"
      exit 1
    }
    set alone($level) $figures
  }
}

proc alone_figure { level kind session } {
  set name ${kind}_slack_${session}_ns
  if { [dict exists $::alone($level) $name] } {
    return [number [dict get $::alone($level) $name]]
  }
  return -
}

# Worst slack of each session by kind of check
puts "flat: $sources"
set header [format "%-6s %-17s %8s %8s %8s %8s" mode corner {*}$kinds]
foreach level $alone_names {
  append header [format "   %-18s" "$level alone"]
}
puts $header
foreach session $sessions {
  regexp {^([^_]+)_(.+)$} $session -> mode corner
  set worst {}
  foreach row [expr { [info exists clock_rows($session)] ? $clock_rows($session) : {} }] {
    lassign $row clock kind slack start end
    if { ![dict exists $worst $kind] || $slack < [dict get $worst $kind] } {
      dict set worst $kind $slack
    }
    if { $slack < 0 } {
      lappend failures "$kind slack [number $slack] ns on $clock in $mode/$corner ($start to $end)"
    }
  }
  set line [format "%-6s %-17s" $mode $corner]
  foreach kind $kinds {
    append line [format " %8s" [expr { [dict exists $worst $kind] ? [number [dict get $worst $kind]] : "-" }]]
  }
  foreach level $alone_names {
    append line [format "   %-18s" "[alone_figure $level setup $session] / [alone_figure $level hold $session]"]
  }
  puts $line
}
if { [llength $alone_names] } {
  puts "(alone: setup / hold of each level's own sign-off run; '-' where it has none)"
}

# By capture clock
puts ""
puts [format "%-6s %-17s %-9s %-9s %8s  %s" mode corner clock check slack path]
foreach session $sessions {
  regexp {^([^_]+)_(.+)$} $session -> mode corner
  set rows [expr { [info exists clock_rows($session)] ? $clock_rows($session) : {} }]
  foreach row [lsort -index 0 [lsort -command kind_order -index 1 $rows]] {
    lassign $row clock kind slack start end
    puts [format "%-6s %-17s %-9s %-9s %8s  %s to %s" $mode $corner $clock $kind [number $slack] $start $end]
  }
}

# From the named input ports: worst paths, reported apart and not judged.
# Every session must give a setup-like and a hold-like row for each port.
if { [llength $report_from] } {
  puts ""
  puts [format "%-6s %-17s %-9s %-9s %8s  %s" mode corner from check slack "path (reported, not judged)"]
  foreach session $sessions {
    regexp {^([^_]+)_(.+)$} $session -> mode corner
    set rows [expr { [info exists from_rows($session)] ? $from_rows($session) : {} }]
    foreach port $report_from {
      set found [lsearch -all -inline -index 0 $rows $port]
      if { [llength $found] != 2 } {
        puts "flat timing: FAIL, session $session gave [llength $found] rows from $port, not 2"
        exit 1
      }
      foreach row [lsort -command kind_order -index 1 $found] {
        lassign $row port kind slack start end
        if { $slack == "none" } {
          puts [format "%-6s %-17s %-9s %-9s %8s  %s" $mode $corner $port $kind - "no path (held by case analysis)"]
        } else {
          puts [format "%-6s %-17s %-9s %-9s %8s  %s to %s" $mode $corner $port $kind [number $slack] $start $end]
        }
      }
    }
  }
}

# Across the partitions' pins: worst slack by the groups a path joins, and
# the worst setup and hold path of each session
puts ""
puts [format "%-6s %-17s %-21s %8s %8s %8s %8s %6s" mode corner "from -> to" {*}$kinds ends]
foreach session $sessions {
  regexp {^([^_]+)_(.+)$} $session -> mode corner
  set joins {}
  set worst_path {}
  foreach row [expr { [info exists boundary_rows($session)] ? $boundary_rows($session) : {} }] {
    lassign $row from to kind ends slack start end
    dict set joins [list $from $to] $kind $slack
    dict set joins [list $from $to] ends [expr { [dict exists $joins [list $from $to] ends]
      ? max([dict get $joins [list $from $to] ends], $ends) : $ends }]
    if { ![dict exists $worst_path $kind] || $slack < [lindex [dict get $worst_path $kind] 0] } {
      dict set worst_path $kind [list $slack $start $end]
    }
  }
  foreach join [lsort [dict keys $joins]] {
    set line [format "%-6s %-17s %-21s" $mode $corner "[lindex $join 0] -> [lindex $join 1]"]
    foreach kind $kinds {
      set value -
      if { [dict exists $joins $join $kind] } {
        set value [number [dict get $joins $join $kind]]
      }
      append line [format " %8s" $value]
    }
    puts "$line [format %6s [dict get $joins $join ends]]"
  }
  foreach kind {setup hold} {
    if { [dict exists $worst_path $kind] } {
      lassign [dict get $worst_path $kind] slack start end
      puts "$mode/$corner worst $kind path across a partition's pins: [number $slack] ns, $start to $end"
    }
  }
}

# Constraints and parasitics
puts ""
foreach session $sessions {
  regexp {^([^_]+)_(.+)$} $session -> mode corner
  foreach {name words} {
    unconstrained "unconstrained endpoints"
    unclocked "register clock pins without a clock"
    unannotated "loaded nets without parasitics"
  } {
    lassign $count($name,$session) number names
    if { $number > 0 } {
      puts "$mode/$corner: $number $words: $names"
      lappend failures "$number $words in $mode/$corner"
    }
  }
}

if { [llength $failures] } {
  puts "flat timing: FAIL, [llength $failures] findings"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "flat timing: PASS, [llength $sessions] sessions"
