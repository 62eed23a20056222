# Partition power grid; its TopMetal1 straps are the supply pins
source [file join [file dirname [info script]] pdn_util.tcl]

connect_supplies

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_core_straps core

add_memory_grids [list $::env(FBANK_DELAY_MEMORY) $::env(FBANK_PROTOTYPE_MEMORY) \
  $::env(FBANK_TRANSFORM_MEMORY)]
