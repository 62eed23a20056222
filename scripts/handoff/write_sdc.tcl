# Plain constraints of one mode, written by the timer on the routed top

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "handoff: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Layout, libraries and parasitics at both corners
foreach lef [setting HANDOFF_LEFS] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach file [setting HANDOFF_[string toupper $corner]_LIBERTY] {
    read_liberty -corner $corner $file
  }
}
read_def [setting HANDOFF_DEF]
foreach corner {slow fast} {
  read_spef -corner $corner [setting HANDOFF_SPEF]
}

# Sign-off constraints of the mode, with the port delays counted from the
# built tree
set ::clock_tree_built 1
foreach file [setting HANDOFF_SDC] {
  read_sdc $file
}
set_propagated_clock [all_clocks]

set out [setting HANDOFF_OUT]
write_sdc -no_timestamp -digits 4 $out

# A first line that names the source, since the written file keeps no
# comment of the constraints
set file [open $out r]
set text [read $file]
close $file
set file [open $out w]
puts $file "# irx_top, [setting HANDOFF_MODE] mode: written by the timer from constraints/irx_top.ports.sdc\
  and irx_top.[setting HANDOFF_MODE].sdc on the routed layout, whose comments give the reason for each exception"
puts -nonewline $file $text
close $file
