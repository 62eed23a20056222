# Copy of a netlist whose top module has some outputs turned into wires
# usage: tclsh drop_outputs.tcl INPUT OUTPUT TOP PORT..

lassign $argv input output top
set ports [lrange $argv 3 end]

set channel [open $input]
set text [read $channel]
close $channel

# Header of the top module
if { ![regexp -indices "(?:^|\n)\\s*module\\s+\\\\?$top\\s*\\(\[^;\]*\\);" $text header] } {
  puts stderr "drop_outputs: no module $top in $input"
  exit 1
}
lassign $header first last
set head [string range $text $first $last]
set body_start [expr { $last + 1 }]

foreach port $ports {
  set names [regsub -all "(\[(,\\s\])$port\\s*(,|\\))" $head {\1\2} head]
  if { $names != 1 } {
    puts stderr "drop_outputs: $top has no port $port in its header"
    exit 1
  }
  set declared [regsub "(\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" \
    [string range $text $body_start end] {\1wire\2} rest]
  if { $declared != 1 } {
    puts stderr "drop_outputs: $top declares no output $port"
    exit 1
  }
  set text "[string range $text 0 [expr { $body_start - 1 }]]$rest"
}

# Commas left before the closing parenthesis or doubled
regsub -all {,(\s*,)+} $head {,} head
regsub {,(\s*)\)} $head {\1)} head
regsub {\(\s*,} $head {(} head

set text "[string range $text 0 [expr { $first - 1 }]]$head[string range $text $body_start end]"
set channel [open $output w]
puts -nonewline $channel $text
close $channel
