# Whole rebuild with sign-off, and the hand-off views for chip integration

PYTHON_EXE ?= /opt/eda/bin/python3
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
SIGNOFF_LOGS ?= $(PROJECT_DIR)/build/signoff-logs

# Every step of a sign-off rebuild, in four phases. Within a phase the first
# step (a sign-off run) goes in the background and the others, which read the
# same finished layout, run one after another beside it. The own checks of
# the routed layouts take the final DEFs with no stage word. Flat timing and
# the levels' drop read both sign-off runs, so they come last.
SIGNOFF_PHASE1 := layout views-fbank views-top
SIGNOFF_PHASE2 := signoff-fbank rules-routed-fbank floorplan-routed-fbank eq-fbank scan-fbank \
  xstate-rtl xstate-synth
SIGNOFF_PHASE3 := signoff-top rules-routed-top floorplan-routed-top eq-top scan-top \
  xstate-routed idle-power-routed
SIGNOFF_PHASE4 := flat-timing flat-clocks ir-levels

# Sign-off runs at the release bars: make signoff SIGNOFF_ARGS=--release
SIGNOFF_ARGS ?=
SIGNOFF_RUN_THREADS ?= 8

.PHONY: signoff signoff-fbank signoff-top handoff
.PHONY: rules-routed-fbank rules-routed-top floorplan-routed-fbank floorplan-routed-top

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

# Views for chip integration: GDS, abstract, Liberty for each corner,
# netlist, parasitics, constraints by mode and the rules report
handoff: gds-top views-top rules-routed-top
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints
	cp $(PROJECT_DIR)/build/flow/top/final.gds $(HANDOFF_DIR)/irx_top.gds
	cp $(TOP_VIEWS_DIR)/irx_top.lef $(TOP_VIEWS_DIR)/irx_top_*.lib $(TOP_VIEWS_DIR)/irx_top.v \
	  $(TOP_VIEWS_DIR)/irx_top.spef $(HANDOFF_DIR)/
	cp $(FBANK_VIEWS_DIR)/irx_fbank.v $(FBANK_VIEWS_DIR)/irx_fbank.spef $(HANDOFF_DIR)/
	cp $(PROJECT_DIR)/constraints/irx_top.func.sdc $(PROJECT_DIR)/constraints/irx_top.shift.sdc \
	  $(PROJECT_DIR)/constraints/irx_top.ports.sdc $(HANDOFF_DIR)/constraints/
	cp $(CHECKS_OUT)/rules-top.rpt $(HANDOFF_DIR)/irx_top.rules.rpt
	ls -l $(HANDOFF_DIR)

# The README's picture of the top, from its GDS
.PHONY: picture
picture: gds-top
	$(PYTHON_EXE) scripts/picture/layout_png.py $(PROJECT_DIR)/build/flow/top/final.gds \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp doc/irx_top.png 640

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
