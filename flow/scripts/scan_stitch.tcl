# Scan chains stitched by location, after the first global placement
source [file join [file dirname [info script]] scan_util.tcl]

# SCAN_CHAINS gives each clock's chains as CLOCK:FIRST-LAST, by the index
# of their scan_in and scan_out ports.
set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)

# Open scan flops by the clock port that their clock comes from
set by_clock [dict create]
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if { $scd == "NULL" || [$scd getNet] != "NULL" || [$inst findITerm GCLK] != "NULL" } {
    continue
  }
  dict lappend by_clock [clock_source $inst] $inst
}

set chain_count 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  if { $last == "" } {
    set last $first
  }
  if { ![dict exists $by_clock $clock] } {
    utl::error FLW 950 "No scan flop is clocked from $clock."
  }
  set flops [snake_order $block [dict get $by_clock $clock]]
  dict unset by_clock $clock
  set chains [expr { $last - $first + 1 }]
  set total [llength $flops]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set from [expr { ($total * $chain) / $chains }]
    set to [expr { ($total * ($chain + 1)) / $chains - 1 }]
    # The crossing check fails on a chain that ends on a synchronizer's
    # first stage.
    set members [end_off_synchronizer [lrange $flops $from $to]]
    if { [llength $members] > $max_length } {
      utl::error FLW 951 "Chain [expr { $first + $chain }] of $clock would hold\
        [llength $members] flops, over $max_length."
    }
    stitch_chain $block [expr { $first + $chain }] $members
    utl::info FLW 952 "Chain [expr { $first + $chain }]: [llength $members] flops on $clock."
    incr chain_count
  }
}
if { [dict size $by_clock] > 0 } {
  utl::error FLW 953 "Scan flops on clocks without chains: [dict keys $by_clock]."
}
utl::info FLW 954 "Stitched $chain_count scan chains."
