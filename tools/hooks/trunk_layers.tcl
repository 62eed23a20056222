# Clock trunks kept on Metal4 and Metal5 by the layout tool's per-net layer
# range; ::clock_trunk_nets comes from flow/scripts/clock_trunks.tcl.
set_net_routing -layers Metal4-Metal5 [get_nets $::clock_trunk_nets]
