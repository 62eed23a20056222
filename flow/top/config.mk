# Inner receiver top level, with the four partitions as hardened blocks

export DESIGN_NAME     = irx_top
export DESIGN_NICKNAME = irx_top
export PLATFORM        = ihp-sg13g2

export SDC_FILE = $(TOP_SDC)

# Memories and partitions
export TOP_WEIGHT_MEMORY = RM_IHPSG13_1P_512x64_c2_bm_bist
export TOP_PARTITION     = irx_fbank

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(TOP_WEIGHT_MEMORY).lef $(FBANK_VIEWS_DIR)/irx_fbank.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(TOP_WEIGHT_MEMORY).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TOP_WEIGHT_MEMORY)_slow_1p08V_125C.lib \
                              $(FBANK_VIEWS_DIR)/irx_fbank_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TOP_WEIGHT_MEMORY)_fast_1p32V_m55C.lib \
                              $(FBANK_VIEWS_DIR)/irx_fbank_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(TOP_WEIGHT_MEMORY)_typ_1p20V_25C.lib \
                              $(FBANK_VIEWS_DIR)/irx_fbank_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Floorplan (doc/floorplan.rst derives the numbers)
export DIE_AREA  = 0 0 4380.48 2192.40
export CORE_AREA = 9.60 15.12 4370.88 2181.06
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export TOP_CHANNEL_SITES    = 62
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

# Placement
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scripts/padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/scripts/padding.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/scripts/padding.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/scripts/padding.tcl
export PLACE_DENSITY = 0.60
export SCAN_CHAINS     = clk_core:20-23 clk_adc:24 hclk:25
# "About 1,000" flops a chain
export SCAN_MAX_LENGTH = 1000

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
