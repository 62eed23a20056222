# Whole rebuild with sign-off, and the hand-off views for chip integration

PYTHON_EXE ?= /opt/eda/bin/python3
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
SIGNOFF_LOGS ?= $(PROJECT_DIR)/build/signoff-logs

# Every step of a sign-off rebuild, in four phases: both levels rebuilt to
# GDS and views, the partition's sign-off, the top's sign-off, and the checks
# of both levels together. Within a phase the first step (a sign-off run)
# goes in the background and the others, which read the same finished
# layouts, run one after another beside it. The own checks of the routed
# layouts take the final DEFs with no stage word. Flat timing and the
# levels' drop read both sign-off runs, so they come last.
SIGNOFF_PHASE1 := layout views-fbank views-top
SIGNOFF_PHASE2 := signoff-fbank rules-routed-fbank floorplan-routed-fbank eq-fbank scan-fbank \
  xstate-rtl xstate-synth rules-routed-top floorplan-routed-top pins-routed-top scan-routed-top model-loss
SIGNOFF_PHASE3 := signoff-top eq-routed-top xstate-routed idle-power-routed
SIGNOFF_PHASE4 := flat-timing flat-clocks ir-levels block-area block-area-bad

# Sign-off runs at the release bars: make signoff SIGNOFF_ARGS=--release
SIGNOFF_ARGS ?=
SIGNOFF_RUN_THREADS ?= 8

.PHONY: signoff signoff-fbank signoff-top handoff
.PHONY: rules-routed-fbank rules-routed-top floorplan-routed-fbank floorplan-routed-top
.PHONY: eq-routed-top scan-routed-top

# $(call signoff_step,STEP): run one step with its log, and record the outcome
signoff_step = if $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
    echo "PASS $(1)" | tee -a $(SIGNOFF_LOGS)/summary.txt; \
  else \
    echo "FAIL $(1) (build/signoff-logs/$(1).log)" | tee -a $(SIGNOFF_LOGS)/summary.txt; \
  fi

# $(call signoff_phase,STEPS): the first step beside the rest
signoff_phase = ( $(call signoff_step,$(firstword $(1))) ) & \
  for step in $(wordlist 2,$(words $(1)),$(1)); do \
    $(call signoff_step,$$step); \
  done; \
  wait

# A failed step is recorded and the rest still run; the target fails at the
# end if any step failed, and the summary names each.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/summary.txt
	@echo "commit $$(git -C $(PROJECT_DIR) rev-parse --short HEAD)$$(git -C $(PROJECT_DIR) diff --quiet HEAD || echo ' with changes'), sign-off arguments '$(SIGNOFF_ARGS)'" \
	  | tee $(SIGNOFF_LOGS)/summary.txt
	@for step in $(SIGNOFF_PHASE1); do $(call signoff_step,$$step); done
	@$(call signoff_phase,$(SIGNOFF_PHASE2))
	@$(call signoff_phase,$(SIGNOFF_PHASE3))
	@for step in $(SIGNOFF_PHASE4); do $(call signoff_step,$$step); done
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt

# The partition first: the top's levels check reads its run
signoff-fbank:
	$(SIGNOFF) run $(FBANK_CONFIG) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_ARGS)

signoff-top:
	$(SIGNOFF) run $(TOP_CONFIG) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_ARGS)

rules-routed-fbank:
	$(MAKE) --no-print-directory rules-fbank FBANK_RULES_DEF=$(PROJECT_DIR)/build/flow/fbank/final.def FBANK_RULES_STAGE=

rules-routed-top:
	$(MAKE) --no-print-directory rules-top TOP_RULES_DEF=$(PROJECT_DIR)/build/flow/top/final.def TOP_RULES_STAGE=

floorplan-routed-fbank:
	$(MAKE) --no-print-directory check-floorplan-fbank FBANK_FLOORPLAN_DEF=$(PROJECT_DIR)/build/flow/fbank/final.def

floorplan-routed-top:
	$(MAKE) --no-print-directory check-floorplan-top TOP_FLOORPLAN_DEF=$(PROJECT_DIR)/build/flow/top/final.def \
	  TOP_PARTITION_DEF=$(PROJECT_DIR)/build/flow/fbank/final.def

# The routed top against its RTL, with the partition as a box
eq-routed-top:
	$(MAKE) --no-print-directory eq-top EQ_TOP_DEF=$(PROJECT_DIR)/build/flow/top/final.def \
	  EQ_TOP_OUT=$(PROJECT_DIR)/build/equiv/top-routed

# Shift through every chain of the routed top, with the routed partitions
scan-routed-top:
	$(MAKE) --no-print-directory scan-top SCAN_TOP_DEF=$(PROJECT_DIR)/build/flow/top/final.def \
	  SCAN_TOP_PARTITION_DEF=$(PROJECT_DIR)/build/flow/fbank/final.def SCAN_TOP_OUT=$(PROJECT_DIR)/build/scan/top-routed

# Views for chip integration: GDS, abstract, Liberty for each corner,
# netlists and parasitics of both levels, plain constraints by mode and the
# rules report, each read back in a fresh session afterwards
HANDOFF_SCRIPTS := $(PROJECT_DIR)/scripts/handoff
# The netlists keep the antenna diodes, whose pins the extracted nets reach,
# so that the SPEF files read without a warning.
NETLIST_SCRIPT := $(PROJECT_DIR)/scripts/flat/def_netlist.tcl
HANDOFF_MODES := func shift
HANDOFF_INSTANCES := u_fbank0 u_fbank1 u_fbank2 u_fbank3
HANDOFF_MEMORY_COUNT := 19
TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
HANDOFF_FBANK_LEFS := $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(FBANK_MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
HANDOFF_TOP_LEFS := $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(TOP_MEMORIES).lef $(FBANK_VIEWS_DIR)/irx_fbank.lef
HANDOFF_SLOW_LIBERTY := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(TOP_MEMORIES)_slow_1p08V_125C.lib $(FBANK_VIEWS_DIR)/irx_fbank_slow.lib
HANDOFF_FAST_LIBERTY := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(TOP_MEMORIES)_fast_1p32V_m55C.lib $(FBANK_VIEWS_DIR)/irx_fbank_fast.lib
# The read-back links the partition's netlist, so its memories come in too.
HANDOFF_READ_LIBERTY := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(TOP_MEMORIES) $(FBANK_MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
# The top's layout, views and rules report; an ECO layout can be named instead.
HANDOFF_TOP_LAYOUT ?= $(BUILD)/top
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS_DIR)
HANDOFF_RULES ?= $(CHECKS_OUT)/rules-top.rpt
TOP_DIE_SIZE = $(wordlist 3,4,$(call flow_setting,top,DIE_AREA))

handoff: gds-top views-top rules-routed-top
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_TOP_LAYOUT)/final.gds $(HANDOFF_DIR)/irx_top.gds
	cp $(HANDOFF_TOP_VIEWS)/irx_top.lef $(HANDOFF_TOP_VIEWS)/irx_top_*.lib $(HANDOFF_TOP_VIEWS)/irx_top.spef $(HANDOFF_DIR)/
	cp $(FBANK_VIEWS_DIR)/irx_fbank.spef $(HANDOFF_DIR)/
	cp $(HANDOFF_RULES) $(HANDOFF_DIR)/irx_top.rules.rpt
	NETLIST_LEFS='$(HANDOFF_FBANK_LEFS)' NETLIST_DEF=$(PROJECT_DIR)/build/flow/fbank/final.def \
	  NETLIST_OUT=$(HANDOFF_DIR)/irx_fbank.v \
	  openroad -no_init -exit $(NETLIST_SCRIPT) > $(HANDOFF_DIR)/irx_fbank.v.log 2>&1
	NETLIST_LEFS='$(HANDOFF_TOP_LEFS)' NETLIST_DEF=$(HANDOFF_TOP_LAYOUT)/final.def \
	  NETLIST_OUT=$(HANDOFF_DIR)/irx_top.v \
	  openroad -no_init -exit $(NETLIST_SCRIPT) > $(HANDOFF_DIR)/irx_top.v.log 2>&1
	$(foreach mode,$(HANDOFF_MODES),\
	  HANDOFF_LEFS='$(HANDOFF_TOP_LEFS)' HANDOFF_DEF=$(HANDOFF_TOP_LAYOUT)/final.def \
	  HANDOFF_SPEF=$(HANDOFF_TOP_VIEWS)/irx_top.spef \
	  HANDOFF_SLOW_LIBERTY='$(HANDOFF_SLOW_LIBERTY)' HANDOFF_FAST_LIBERTY='$(HANDOFF_FAST_LIBERTY)' \
	  HANDOFF_SDC='$(PROJECT_DIR)/constraints/irx_top.ports.sdc $(PROJECT_DIR)/constraints/irx_top.$(mode).sdc' \
	  HANDOFF_MODE=$(mode) HANDOFF_OUT=$(HANDOFF_DIR)/irx_top.$(mode).sdc \
	  openroad -no_init -exit $(HANDOFF_SCRIPTS)/write_sdc.tcl > $(HANDOFF_DIR)/irx_top.$(mode).sdc.log 2>&1 &&) true
	rm $(HANDOFF_DIR)/*.log
	$(MAKE) --no-print-directory handoff-read
	ls -l $(HANDOFF_DIR)

# Each view read back alone; the target fails on the first that cannot be read.
.PHONY: handoff-read
handoff-read:
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/read_gds.py $(HANDOFF_DIR)/irx_top.gds irx_top irx_fbank \
	  $(words $(HANDOFF_INSTANCES)) $(HANDOFF_MEMORY_COUNT)
	READ_TOP=irx_top READ_FILES=$(HANDOFF_DIR)/irx_top.lef READ_TECH_LEF=$(TECH_LEF) \
	  READ_SIZE='$(TOP_DIE_SIZE)' \
	  openroad -no_init -exit $(HANDOFF_SCRIPTS)/read_abstract.tcl 2>&1 | grep -v '^\[INFO ODB'
	$(foreach corner,slow typ fast,\
	  READ_CHECK=liberty READ_TOP=irx_top READ_FILES=$(HANDOFF_DIR)/irx_top_$(corner).lib \
	  sta -no_init -exit $(HANDOFF_SCRIPTS)/read_timing.tcl 2>&1 | grep '^read-back' &&) true
	$(foreach mode,$(HANDOFF_MODES),\
	  READ_CHECK=netlist READ_TOP=irx_top READ_PARTITION=irx_fbank READ_INSTANCES='$(HANDOFF_INSTANCES)' \
	  READ_LIBERTY='$(HANDOFF_READ_LIBERTY)' READ_CORNER=slow \
	  READ_NETLIST=$(HANDOFF_DIR)/irx_top.v READ_PARTITION_NETLIST=$(HANDOFF_DIR)/irx_fbank.v \
	  READ_SPEF=$(HANDOFF_DIR)/irx_top.spef READ_PARTITION_SPEF=$(HANDOFF_DIR)/irx_fbank.spef \
	  READ_SDC=$(HANDOFF_DIR)/irx_top.$(mode).sdc \
	  READ_FILES='$(addprefix $(HANDOFF_DIR)/,irx_top.v irx_fbank.v irx_top.spef irx_fbank.spef irx_top.$(mode).sdc)' \
	  sta -no_init -exit $(HANDOFF_SCRIPTS)/read_timing.tcl 2>&1 | grep '^read-back' &&) true

# The top's pin positions from the routed DEF of a release, which later
# layouts keep: make pin-positions PIN_POSITIONS_DEF=BUILD/flow/top/final.def
# PIN_POSITIONS_SOURCE='irx_top in release N (commit C)'
TOP_SIGNAL_PINS := 244
PIN_POSITIONS_FILE := $(FLOW_DIR)/top/pin_positions.tcl
.PHONY: pin-positions
pin-positions:
	python3 scripts/pins/pin_positions.py $(PIN_POSITIONS_DEF) --source '$(PIN_POSITIONS_SOURCE)' \
	  --count $(TOP_SIGNAL_PINS) > $(PIN_POSITIONS_FILE).new
	mv $(PIN_POSITIONS_FILE).new $(PIN_POSITIONS_FILE)

# Every signal pin of the routed top where the positions file puts it
PINS_ROUTED_DEF ?= $(PROJECT_DIR)/build/flow/top/final.def
.PHONY: pins-routed-top
pins-routed-top:
	@mkdir -p $(OWN_OUT)
	@python3 scripts/pins/pin_positions.py $(PINS_ROUTED_DEF) --source routed --count $(TOP_SIGNAL_PINS) \
	  | grep -v '^#' > $(OWN_OUT)/pins_routed.tcl
	@grep -v '^#' $(PIN_POSITIONS_FILE) | diff - $(OWN_OUT)/pins_routed.tcl > $(OWN_OUT)/pins_routed.diff \
	  && echo "pins: $(TOP_SIGNAL_PINS) signal pins as in $(notdir $(PIN_POSITIONS_FILE)): PASS" \
	  || { echo "pins: $$(grep -c '^>' $(OWN_OUT)/pins_routed.diff) of $(TOP_SIGNAL_PINS) signal pins differ from $(notdir $(PIN_POSITIONS_FILE)): FAIL"; \
	       head -4 $(OWN_OUT)/pins_routed.diff; exit 1; }

# Floorplan pictures from the GDS of each level: the README's of the top
# that is handed off, and the partition's for doc/floorplan.rst. The last
# argument but one is the level's own strap layer (TopMetal2 at the top,
# TopMetal1 in the partition), drawn faintly.
.PHONY: picture
picture: gds-top
	$(PYTHON_EXE) scripts/picture/layout_png.py $(HANDOFF_TOP_LAYOUT)/final.gds \
	  irx_top irx_fbank 134/0 doc/irx_top.png 640
	$(PYTHON_EXE) scripts/picture/layout_png.py $(FBANK_GDS) \
	  irx_fbank irx_fbank 126/0 doc/irx_fbank.png 360

# Idle power and the four-state run on the routed netlists, the power with
# each level's extracted parasitics
ROUTED_OUT ?= $(OWN_OUT)/routed
ROUTED_NETLISTS = GATE_FBANK_NETLIST=$(FBANK_VIEWS_DIR)/irx_fbank.v GATE_TOP_NETLIST=$(TOP_VIEWS_DIR)/irx_top.v
ROUTED_SPEF = - $(TOP_VIEWS_DIR)/irx_top.spef \
  $(foreach i,0 1 2 3,u_fbank$(i) $(FBANK_VIEWS_DIR)/irx_fbank.spef)

.PHONY: idle-power-routed xstate-routed
idle-power-routed: views-top
	$(MAKE) --no-print-directory idle-power $(ROUTED_NETLISTS) POWER_OUT=$(ROUTED_OUT)/power \
	  POWER_SPEF='$(ROUTED_SPEF)'

xstate-routed: views-top
	$(MAKE) --no-print-directory xstate-synth $(ROUTED_NETLISTS) XSTATE_OUT=$(ROUTED_OUT)/xstate
