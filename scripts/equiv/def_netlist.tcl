# Netlist of a placed level, from its DEF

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
write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST_OUT)"
