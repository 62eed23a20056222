# Inner receiver top level, with the four partitions as hardened blocks

export DESIGN_NAME     = irx_top
export DESIGN_NICKNAME = irx_top
export PLATFORM        = ihp-sg13g2

export SDC_FILE = $(TOP_SDC)
# The flow drops SDC_FILE after placement; the clock tree step reads the
# constraints again under this name.
export LAYOUT_SDC = $(TOP_SDC)

# Memories and partitions
export TOP_WEIGHT_MEMORY = RM_IHPSG13_1P_512x64_c2_bm_bist
export TOP_PARTITION     = irx_fbank

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(TOP_WEIGHT_MEMORY).lef $(FBANK_VIEWS_DIR)/irx_fbank.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(TOP_WEIGHT_MEMORY).gds $(FBANK_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TOP_WEIGHT_MEMORY)_slow_1p08V_125C.lib \
                              $(FBANK_VIEWS_DIR)/irx_fbank_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TOP_WEIGHT_MEMORY)_fast_1p32V_m55C.lib \
                              $(FBANK_VIEWS_DIR)/irx_fbank_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(TOP_WEIGHT_MEMORY)_typ_1p20V_25C.lib \
                              $(FBANK_VIEWS_DIR)/irx_fbank_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast
export CLOCK_MEMORY_MASTERS = $(TOP_WEIGHT_MEMORY)

# Floorplan, on the outline that flow/outline.mk sets for both levels
include $(dir $(lastword $(MAKEFILE_LIST)))../outline.mk
export DIE_AREA  = $(OUTLINE_TOP_DIE)
export CORE_AREA = $(OUTLINE_TOP_CORE)
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export TOP_WEIGHT_GAP_SITES = 126
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_replace.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/rows.tcl
# Halo round the macros, for the rows and the macro step's soft blockages:
# ten sites at the sides and two rows above and below, where the memories'
# pins fan out on Metal2
export MACRO_PLACE_HALO = 4.80 7.56

# Power grid
export PDN_TCL      = $(FLOW_DIR)/scripts/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_stacks.tcl
export PDN_RAIL_WIDTH         = 0.44
export PDN_STRIPE_WIDTH       = 1.20
export PDN_STRAP_WIDTH        = 2.20
export PDN_STRAP_PITCH        = 75.60
export PDN_STRAP_OFFSET       = 13.60
export PDN_STACK_PITCH        = 15.12
export PDN_MEMORY_STRAP_WIDTH = 1.00
export PDN_MEMORY_STRAP_PITCH = 15.12
export PDN_TOP_STRAP_WIDTH    = 4.00
export PDN_TOP_STRAP_PITCH    = 75.60
export PDN_TOP_STRAP_OFFSET   = 13.60
export PDN_RING_WIDTH         = 2.00
export PDN_RING_SPACING       = 2.00
export PDN_RING_OFFSET        = 3.50

# Pins
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins_top.tcl
# Release 2.0's pin positions, which later releases keep
export TOP_PIN_POSITIONS = $(FLOW_DIR)/top/pin_positions.tcl

# Placement
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scripts/padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/global_place_skip_io_post.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/scripts/padding.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/scripts/padding.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/scripts/padding.tcl
export PLACE_DENSITY = 0.60
# Tie cells shared by location after the first global placement: one tie
# for at most TIE_SHARE_FANOUT loads within TIE_SHARE_DISTANCE (um) of the
# group's first load, whose pins and wire (TIE_SHARE_WIRE_CAP, pF/um) stay
# under TIE_SHARE_MAX_LOAD (pF), the second figure where a memory or
# partition pin is among them
export TIE_SHARE_FANOUT   = 8
export TIE_SHARE_DISTANCE = 75
export TIE_SHARE_MAX_LOAD = 0.20 0.05
export TIE_SHARE_WIRE_CAP = 0.00019
# Spare cells for metal-only changes: groups of these cells between a low
# and a high tie, as many as make up SPARE_SHARE of the level's cells, with
# the flops on SPARE_CLOCK
export SPARE_CELLS = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nor2_1 sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_nand2_1
export SPARE_TIES  = sg13g2_tielo sg13g2_tiehi
export SPARE_SHARE = 0.01
export SPARE_CLOCK = clk_core
export SCAN_CHAINS     = clk_core:20-23 clk_adc:24 hclk:25
# The layout constraints do not time test_mode (sign-off holds it in each
# mode), so the placement check leaves the endpoints that only it reaches.
export UNTIMED_INPUTS  = test_mode
# "About 1,000" flops a chain
export SCAN_MAX_LENGTH = 1000

# Clock tree
# Clusters of eight at most, the kit's fanout limit, which binds clocks too.
# The trunk rule replaces the tree builder's own. The partitions are sinks
# whose own latency comes from their timing views.
export CLOCK_MAX_FANOUT = 8
# Buffers only. Left to choose, the tree builder took inverters once the
# spare flops were among the sinks, and built the partition's tree of twice
# the cells (run r16).
export CLOCK_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_size $(CLOCK_MAX_FANOUT) -apply_ndr none -buf_list {$(CLOCK_BUFFERS)}
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TRUNK_NDR = clock_trunk
# Clock cells keep their trunk pins this far (um) from the Metal4 stripes.
export TRUNK_PIN_CLEARANCE = 0.6
# Hold into the memories at the fast corner
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Slew and capacitance repair keeps 20% in hand: sign-off extracts the slow
# corner at maximum RC, about 11% above the flow's extraction.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_pre_top.tcl
export PARTITION_DIODE = sg13g2_antennanp
# Antenna diodes from the router are legalized with the same padding.
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/scripts/padding.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/trunk_access.tcl
# Longest reach (um) of a trunk's wire below Metal4 past its pin
export TRUNK_PIN_ACCESS = 1.0
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
