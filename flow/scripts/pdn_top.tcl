# Top power grid
source [file join [file dirname [info script]] pdn_util.tcl]

connect_supplies

# The partitions' TopMetal1 pins join the TopMetal2 straps by vias alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

# A ring in the core margin joins the ends of the straps. Over the
# partitions the TopMetal2 straps meet only the partitions' own pins, so
# without it they would hang from the rest of the grid through the blocks.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET)
add_core_straps core -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TOP_STRAP_WIDTH) \
  -pitch $::env(PDN_TOP_STRAP_PITCH) -offset $::env(PDN_TOP_STRAP_OFFSET) \
  -spacing [expr { $::env(PDN_TOP_STRAP_PITCH) / 2.0 - $::env(PDN_TOP_STRAP_WIDTH) }] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partitions -macro -cells $::env(TOP_PARTITION) -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

add_memory_grids [list $::env(TOP_WEIGHT_MEMORY)]
