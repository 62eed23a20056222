# deliberate test bug: the partition's VDD drop reads 1.6 %, which with the
# top's 1.48 % is over the 3 % of the rail
file copy $::env(FAULT_INPUT) $::env(FAULT_OUTPUT)
set path [file join $::env(FAULT_OUTPUT) irx_fbank report.json]
set channel [open $path]
set text [read $channel]
close $channel

if { [regsub {("drop/VDD", "status": ")pass(", "text": ")[0-9.]+ %} $text {\1fail\21.6 %} text] != 1 } {
  puts "fault: no VDD item in $path"
  exit 1
}

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "fault: the partition's VDD drop set to 1.6 %"
