# Die-area goal of a level from its outline, written into its sign-off configuration

if { [llength $argv] != 2 || [llength [lindex $argv 1]] != 4 } {
  puts "outline goal: FAIL, expected a configuration and a die area (four numbers)"
  exit 1
}
lassign $argv config die
lassign $die x_min y_min x_max y_max
# Whole um2, rounded up, so that the outline itself stays within the goal
set area [expr { int(ceil(($x_max - $x_min) * ($y_max - $y_min) - 1e-6)) }]

set channel [open $config]
set lines [split [read -nonewline $channel] \n]
close $channel
set goals [lsearch -all -exact $lines {figure = "die_area_um2"}]
if { [llength $goals] != 1 } {
  puts "outline goal: FAIL, $config holds [llength $goals] die_area_um2 goals, not one"
  exit 1
}
set index [expr { [lindex $goals 0] + 1 }]
if { ![regexp {^max = } [lindex $lines $index]] } {
  puts "outline goal: FAIL, the die_area_um2 goal in $config has no max on the next line"
  exit 1
}
set lines [lreplace $lines $index $index "max = $area"]
set channel [open $config w]
puts $channel [join $lines \n]
close $channel
puts "outline goal: $config, die [expr { $x_max - $x_min }] x [expr { $y_max - $y_min }] um, at most $area um2"
