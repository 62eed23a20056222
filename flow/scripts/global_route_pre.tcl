# Before global routing: padding for its legalization, layer capacities, trunks
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] trunk_pins.tcl]

# Capacity kept back on each layer, most on the crowded lower ones
foreach { layer share } $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] clock_trunks.tcl]
clear_trunk_pins $::env(TRUNK_PIN_CLEARANCE)
