# Every instance of a saved layout stage, one line each, for breakdown.py

set source $::env(AREA_LAYOUT)
if { ![file readable $source] } {
  puts "area: error no layout $source"
  exit 1
}
read_db $source
set block [ord::get_db_block]
puts "area: block [$block getName] dbu [[ord::get_db_tech] getDbUnitsPerMicron]"

# Pins that a tie cell or a hold buffer feeds (MASTER:PIN), through any chain
# of hold buffers, so that the hold repair into the memories and the scan
# chains can be told apart
proc fed_pins { inst depth } {
  set pins {}
  foreach term [$inst getITerms] {
    if { ![$term isOutputSignal] || [$term getNet] == "NULL" } {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set next [$load getInst]
      if { $depth < 8 && [string match hold* [$next getName]] } {
        lappend pins {*}[fed_pins $next [expr { $depth + 1 }]]
      } else {
        lappend pins "[[$next getMaster] getName]:[[$load getMTerm] getName]"
      }
    }
  }
  return [lsort -unique $pins]
}

# Cells with no signal pin (fill, decap, taps) are summed by master, since a
# routed level holds a few hundred thousand of them.
set plain {}
set count 0
foreach inst [$block getInsts] {
  incr count
  set master [$inst getMaster]
  set type [$master getType]
  set width [$master getWidth]
  set height [$master getHeight]
  set signals 0
  set inputs 0
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      incr signals
      if { [$term getIoType] == "INPUT" } {
        incr inputs
      }
    }
  }
  if { $signals == 0 } {
    dict incr plain "[$master getName] $type $width $height"
    continue
  }
  set fed -
  if { $inputs == 0 || [string match hold* [$inst getName]] } {
    set fed [join [fed_pins $inst 0] ,]
    if { $fed == "" } {
      set fed -
    }
  }
  puts "area: cell [$inst getName] [$master getName] $type $width $height $fed"
}
foreach key [lsort [dict keys $plain]] {
  puts "area: plain $key [dict get $plain $key]"
}
puts "area: end $count"
