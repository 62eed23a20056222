# Clock trunks on Metal4 and Metal5 at double spacing, once the tree is built
source [file join [file dirname [info script]] clock_util.tcl]

set block [ord::get_db_block]

# The tree builder's own rule stays off (clock_tree_synthesis -apply_ndr
# none), since this one replaces it.
set rule $::env(TRUNK_NDR)
if { [$block findNonDefaultRule $rule] == "NULL" } {
  create_ndr -name $rule -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *1}
}

set ::clock_trunk_nets [clock_trunk_nets $block]
foreach name $::clock_trunk_nets {
  assign_ndr -ndr $rule -net $name
}

# The router keeps the trunks on Metal4 and Metal5: the tool's own command
# for a layer range on named nets stands in the hook.
set_routing_layers -clock Metal4-Metal5
source $::env(CLOCK_TRUNK_LAYERS_HOOK)
utl::info FLW 970 "[llength $::clock_trunk_nets] clock trunk nets on Metal4 and Metal5\
  at double spacing."
