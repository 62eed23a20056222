# deliberate test bug: the partition's netlist names its module irx_fbank_1,
# as a writer that makes module names unique would, so the top's four
# instances find no definition and the flat netlist does not link
set input [open $::env(FAULT_INPUT)]
set text [read $input]
close $input

if { [regsub -line {^module irx_fbank\M} $text {module irx_fbank_1} text] != 1 } {
  puts "fault: no module irx_fbank in $::env(FAULT_INPUT)"
  exit 1
}

set output [open $::env(FAULT_OUTPUT) w]
puts -nonewline $output $text
close $output
puts "fault: module irx_fbank renamed irx_fbank_1"
