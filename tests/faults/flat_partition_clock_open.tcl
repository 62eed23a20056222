# deliberate test bug: the clock pin of u_fbank2 is left unconnected in the
# top's netlist, so none of that partition's registers is clocked
set input [open $::env(FAULT_INPUT)]
set text [read $input]
close $input

set start [string first "irx_fbank u_fbank2 (" $text]
set end [string first ");" $text $start]
if { $start < 0 || $end < 0 } {
  puts "fault: no instance u_fbank2 in $::env(FAULT_INPUT)"
  exit 1
}
set instance [string range $text $start $end]
if { [regsub {\.clk_core\([^)]*\)} $instance {.clk_core()} instance] != 1 } {
  puts "fault: u_fbank2 has no clk_core connection"
  exit 1
}
set text [string replace $text $start $end $instance]

set output [open $::env(FAULT_OUTPUT) w]
puts -nonewline $output $text
close $output
puts "fault: clk_core of u_fbank2 left unconnected"
