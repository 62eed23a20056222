# Outline of the block and its partition (doc/floorplan.rst derives the numbers)

# The partition's die, the channels between the four partitions and the top
# band above them. The top's die and both cores follow from these.
OUTLINE_PARTITION_WIDTH  = 1053.60
OUTLINE_PARTITION_HEIGHT = 1693.44
OUTLINE_CHANNEL_WIDTH    = 29.76
OUTLINE_BAND_HEIGHT      = 442.26

# Margins between core and die, in sites at the sides and in rows at the
# south and north edges
OUTLINE_PARTITION_MARGINS = 16 2 2
OUTLINE_TOP_MARGINS       = 20 4 3

OUTLINE_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))scripts/outline.tcl
OUTLINE := $(shell tclsh $(OUTLINE_SCRIPT) $(OUTLINE_PARTITION_WIDTH) $(OUTLINE_PARTITION_HEIGHT) \
  $(OUTLINE_CHANNEL_WIDTH) $(OUTLINE_BAND_HEIGHT) '$(OUTLINE_PARTITION_MARGINS)' '$(OUTLINE_TOP_MARGINS)')
ifneq ($(.SHELLSTATUS),0)
$(error Outline: $(OUTLINE))
endif

OUTLINE_FBANK_DIE  := $(wordlist 1,4,$(OUTLINE))
OUTLINE_FBANK_CORE := $(wordlist 5,8,$(OUTLINE))
OUTLINE_TOP_DIE    := $(wordlist 9,12,$(OUTLINE))
OUTLINE_TOP_CORE   := $(wordlist 13,16,$(OUTLINE))
