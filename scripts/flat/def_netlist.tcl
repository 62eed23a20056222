# Netlist of a routed level from its DEF, without the fill cells

foreach name {NETLIST_LEFS NETLIST_DEF NETLIST_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "netlist: $name is not set"
    exit 1
  }
}
if { ![file readable $::env(NETLIST_DEF)] } {
  puts "netlist: no layout $::env(NETLIST_DEF)"
  exit 1
}

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Masters without a signal pin carry no timing.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) written without [llength $fill_masters] masters that have no signal pin"
