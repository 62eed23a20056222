# Static drop of partition and top added, by rail, from each level's sign-off run

package require json
package require csv

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "ir levels: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set levels [setting IR_LEVELS]
set runs [setting IR_RUNS]
set limits_dir [setting IR_LIMITS_DIR]
set rails [setting IR_RAILS]
set ground_rails [setting IR_GROUND_RAILS]
set limit [setting IR_LIMIT_PCT]
set supply [setting IR_SUPPLY_V]

proc read_file { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Budget of a level: ir_drop_pct under [limits] in its limits file
proc budget { level } {
  set path [file join $::limits_dir $level.limits.toml]
  if { ![file readable $path] } {
    return -
  }
  set section ""
  foreach line [split [read_file $path] \n] {
    if { [regexp {^\s*\[+([^\]]+)\]+} $line -> section] } {
      continue
    }
    if { $section == "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value] } {
      return $value
    }
  }
  return -
}

# Worst drop in percent from a voltage file: the largest distance of an
# instance's pin from the rail's nominal voltage
proc csv_drop { path nominal } {
  set lines [split [string trim [read_file $path]] \n]
  set header [lmap name [csv::split [lindex $lines 0]] { string trim $name }]
  set instance_column [lsearch -exact $header Instance]
  set voltage_column [lsearch -exact $header Voltage]
  if { $instance_column < 0 || $voltage_column < 0 } {
    error "no Instance and Voltage columns in $path"
  }
  set worst ""
  foreach line [lrange $lines 1 end] {
    set fields [csv::split $line]
    if { [string trim [lindex $fields $instance_column]] == "" } {
      continue
    }
    set voltage [string trim [lindex $fields $voltage_column]]
    if { ![string is double -strict $voltage] } {
      error "unread voltage '$voltage' in $path"
    }
    set drop [expr { abs($voltage - $nominal) }]
    if { $worst == "" || $drop > $worst } {
      set worst $drop
    }
  }
  if { $worst == "" } {
    error "no instance voltages in $path"
  }
  return [expr { 100.0 * $worst / $::supply }]
}

# Drop of each level and rail: the sign-off report's item drop/RAIL, else
# the voltage file beside it
set failures {}
set sources {}
foreach level $levels {
  set report_path [file join $runs $level report.json]
  set items {}
  set report_note "no report $report_path"
  if { [file readable $report_path] } {
    if { [catch { json::json2dict [read_file $report_path] } report] } {
      puts "ir levels: FAIL, unread report $report_path: $report"
      exit 1
    }
    set report_note "[dict get $report verdict] run, $report_path"
    if { [dict exists $report checks ir items] } {
      set items [dict get $report checks ir items]
    } else {
      append report_note " without the check ir"
    }
  }
  lappend sources "$level: $report_note"

  foreach rail $rails {
    set reason ""
    foreach item $items {
      if { [dict get $item name] != "drop/$rail" } {
        continue
      }
      set text [dict get $item text]
      if { [dict get $item status] in {pass fail}
           && [regexp {^([0-9.eE+-]+) %} $text -> value] && [string is double -strict $value] } {
        set drop($level,$rail) $value
        set origin($level,$rail) report
      } else {
        set reason "drop/$rail [dict get $item status]: $text"
      }
    }
    if { [info exists drop($level,$rail)] } {
      continue
    }
    set voltage_path [file join $runs $level ir $rail.voltage.csv]
    if { [file readable $voltage_path] } {
      set nominal [expr { [lsearch -exact $::ground_rails $rail] >= 0 ? 0.0 : $supply }]
      if { [catch { csv_drop $voltage_path $nominal } value] } {
        lappend failures "$rail: no drop figure for $level ($value)"
        continue
      }
      set drop($level,$rail) $value
      set origin($level,$rail) [file tail $voltage_path]
      continue
    }
    if { $reason == "" && [llength $items] } {
      set first [lindex $items 0]
      set reason "the check ir gave no drop/$rail but [dict get $first name] [dict get $first status]:\
        [string range [dict get $first text] 0 160]"
    }
    if { $reason == "" } {
      set reason "no item drop/$rail in the report and no $voltage_path"
    }
    lappend failures "$rail: no drop figure for $level ($reason)"
  }
}

# Sum by rail, against the limit, and each level against its budget
foreach source $sources {
  puts "ir: $source"
}
set header [format "%-5s" rail]
foreach level $levels {
  append header [format " %-26s" "$level (budget [budget $level] %)"]
}
append header [format " %-9s %s" sum "limit $limit %"]
puts $header
set notes {}
foreach rail $rails {
  set line [format "%-5s" $rail]
  set sum 0.0
  set complete 1
  foreach level $levels {
    if { [info exists drop($level,$rail)] } {
      set sum [expr { $sum + $drop($level,$rail) }]
      append line [format " %-26s" "[format %.3f $drop($level,$rail)] % ($origin($level,$rail))"]
      set level_budget [budget $level]
      if { $level_budget != "-" && $drop($level,$rail) > $level_budget } {
        lappend notes "$rail: $level takes [format %.3f $drop($level,$rail)] %, over its budget of $level_budget %"
      }
    } else {
      append line [format " %-26s" missing]
      set complete 0
    }
  }
  if { $complete } {
    set verdict [expr { $sum <= $limit ? "within" : "OVER" }]
    append line [format " %-9s %s" "[format %.3f $sum] %" $verdict]
    if { $sum > $limit } {
      lappend failures "$rail: [format %.3f $sum] % in all, over $limit %"
    }
  }
  puts $line
}
foreach note $notes {
  puts "note: $note"
}

if { [llength $failures] } {
  puts "ir levels: FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "ir levels: PASS, every rail within $limit %"
