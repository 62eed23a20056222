# Partition abstract for the top, from flow/scripts/write_views.tcl
# Under a fully blocked layer (-bloat_occupied_layers) the layout tool's
# router finds no way into the pins at the edge (DRT-0073), so the abstract
# keeps the real shapes of a band at the edge and closes the rest.
write_abstract_lef -edge_detail 3 $::abstract_lef_file
