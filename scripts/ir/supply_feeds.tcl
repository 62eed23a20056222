# Supply feed points of the top, one at each end of every TopMetal2 strap,
# written into the sign-off configuration that holds them

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "supply feeds: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop { text } {
  puts "supply feeds: FAIL, $text"
  exit 1
}

set lefs [setting FEED_LEFS]
set def_file [setting FEED_DEF]
set config [setting FEED_CONFIG]
set nets [setting FEED_NETS]
set layer_name [setting FEED_LAYER]

# A feed stands 1 um inside the strap's end, where the pad ring's core ring
# would meet it.
set inset_um 1.0

foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set inset [expr { round($inset_um * $dbu) }]

# Straps by net, as DEF special wires of shape STRIPE
set lines {}
foreach net_name $nets {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    stop "the layout has no net $net_name"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name
           || [$box getWireShapeType] != "STRIPE" } {
        continue
      }
      if { [$box getDX] <= [$box getDY] } {
        stop "a $layer_name strap of $net_name at x [ord::dbu_to_microns [$box xMin]] runs north"
      }
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lappend points [list $y [expr { [$box xMin] + $inset }] [expr { [$box xMax] - $inset }]]
    }
  }
  if { [llength $points] == 0 } {
    stop "$net_name has no $layer_name strap"
  }
  lappend lines "sources.$net_name = \["
  foreach point [lsort -integer -index 0 -unique $points] {
    lassign $point y west east
    lappend lines [format {  ["%s", %.2f, %.2f], ["%s", %.2f, %.2f],} \
      $layer_name [expr { double($west) / $dbu }] [expr { double($y) / $dbu }] \
      $layer_name [expr { double($east) / $dbu }] [expr { double($y) / $dbu }]]
  }
  lappend lines "\]"
  puts "supply feeds: $net_name, [llength $points] straps on $layer_name, [expr { 2 * [llength $points] }] points"
}

# The points replace the lists of sources that stand in the configuration,
# from sources.FIRST_NET to the bracket that closes the last list.
set channel [open $config]
set old_lines [split [read -nonewline $channel] \n]
close $channel
set start [lsearch -exact $old_lines "sources.[lindex $nets 0] = \["]
if { $start < 0 } {
  stop "$config holds no sources.[lindex $nets 0] list to replace"
}
set end $start
while { $end < [llength $old_lines] && [regexp {^sources\.\S+ = \[$} [lindex $old_lines $end]] } {
  set close [lsearch -exact -start $end $old_lines "\]"]
  if { $close < 0 } {
    stop "a list of sources in $config is not closed"
  }
  set end [expr { $close + 1 }]
}
set new_lines [lreplace $old_lines $start [expr { $end - 1 }] {*}$lines]
set channel [open $config w]
puts $channel [join $new_lines \n]
close $channel
puts "supply feeds: $config written from $def_file"
