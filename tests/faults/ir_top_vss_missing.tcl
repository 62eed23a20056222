# deliberate test bug: the top's sign-off run lost its VSS voltage file, so
# only VDD can be added up
file copy $::env(FAULT_INPUT) $::env(FAULT_OUTPUT)
set path [file join $::env(FAULT_OUTPUT) irx_top ir VSS.voltage.csv]
if { ![file exists $path] } {
  puts "fault: no file $path"
  exit 1
}
file delete $path
puts "fault: the top's VSS.voltage.csv deleted"
