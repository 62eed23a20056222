# ECO 1 on the routed top: LOOP resets to the nominal loop gains. The
# release's routed top is the start, and the patched sources come from
# eco_src.mk. The partition is not touched.

ECO1 := $(PROJECT_DIR)/build/eco1
ECO1_VARIANT := eco1
ECO1_NETLIST := $(ECO1)/synth/irx_top.v
ECO1_CHANGES := $(ECO1)/reset_changes.txt
ECO1_LAYOUT := $(BUILD)/top_eco1
ECO1_VIEWS_DIR := $(ECO1_LAYOUT)/views
ECO1_RESULTS := $(BUILD)/top/orfs/results/ihp-sg13g2/irx_top/$(ECO1_VARIANT)
ECO1_LOGS := $(BUILD)/top/orfs/logs/ihp-sg13g2/irx_top/$(ECO1_VARIANT)
# The variant's own route report, for its line of STATUS.txt
top_eco1_REPORTS := $(BUILD)/top/orfs/reports/ihp-sg13g2/irx_top/$(ECO1_VARIANT)
ECO1_D_INVERTER := sg13g2_inv_1
ECO1_Q_INVERTER := sg13g2_inv_2
# How far (um) from its flop a new cell may go to find a site clear of wires
ECO1_SITE_REACH := 40

.PHONY: eco1-synth eco1-plan eco1-layout eco1-views

eco1-synth: $(ECO1_NETLIST)
eco1-layout: $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.gds
eco1-views: $(ECO1_VIEWS_DIR)/irx_top.lef

# Synthesis of the patched RTL, for the equivalence of the ECO layout
$(ECO1)/synth.stamp: MEMORIES = $(TOP_MEMORIES)
$(ECO1)/synth.stamp: FORCE | eco1-src
	$(call content_stamp,$@,$(ECO1_TOP_RTL) $(ECO1_FBANK_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(shell $(SYNTH_EXE) --version) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(ECO1_NETLIST): MEMORIES = $(TOP_MEMORIES)
$(ECO1_NETLIST): RTL_INCLUDE_DIRS = $(ECO1_SRC)/rtl
$(ECO1_NETLIST): $(ECO1)/synth.stamp
	$(call run_synthesis,irx_top,$(ECO1)/synth,$(ECO1_TOP_RTL) $(filter-out $(ECO1_TOP_RTL),$(ECO1_FBANK_RTL)),$(TOP_SDC),irx_fbank,$(ECO1)/synth.log)
	grep FLOW-040 $(ECO1)/synth.log

# Registers whose reset value the patch changes, from the two netlists
$(ECO1_CHANGES): $(TOP_NETLIST) $(ECO1_NETLIST) scripts/eco/reset_changes.py
	python3 scripts/eco/reset_changes.py $(TOP_NETLIST) $(ECO1_NETLIST) $@
	cat $@

# The ECO stage, from the release's final database to a filled and routed
# one of the variant, which the flow's final report and GDS merge then take
$(ECO1)/layout.stamp: $(ECO1_CHANGES) FORCE
	$(call content_stamp,$@,$(ECO1_CHANGES) $(BUILD)/top/final.def $(FLOW_DIR)/top/config.mk \
	  $(SCRIPTS)/eco_reset_values.tcl $(SCRIPTS)/padding.tcl tools/tools.mk,\
	  $(ECO1_D_INVERTER) $(ECO1_Q_INVERTER) $(ECO1_SITE_REACH) $(shell $(PNR_EXE) -version))

# The cells that the ECO will add, from the start database, without a change
eco1-plan: $(ECO1_CHANGES) $(BUILD)/top/final.def
	mkdir -p $(ECO1_RESULTS)
	cp $(top_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_plan.odb
	cp $(top_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_plan.sdc
	ECO_START_ODB=6_0_plan.odb ECO_START_SDC=6_0_plan.sdc ECO_RESET_CHANGES=$(ECO1_CHANGES) \
	ECO_D_INVERTER=$(ECO1_D_INVERTER) ECO_Q_INVERTER=$(ECO1_Q_INVERTER) ECO_PLAN_ONLY=1 \
	  $(call layout,top,run FLOW_VARIANT=$(ECO1_VARIANT) RUN_SCRIPT=$(SCRIPTS)/eco_reset_values.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_plan) | grep FLW-096

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1)/layout.stamp $(BUILD)/top/final.def
	rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS)
	cp $(top_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb
	cp $(top_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc
	ECO_START_ODB=6_0_start.odb ECO_START_SDC=6_0_start.sdc ECO_RESET_CHANGES=$(ECO1_CHANGES) \
	ECO_D_INVERTER=$(ECO1_D_INVERTER) ECO_Q_INVERTER=$(ECO1_Q_INVERTER) ECO_SITE_REACH=$(ECO1_SITE_REACH) \
	ECO_REROUTED_NETS=$(ECO1)/rerouted_nets.txt \
	  $(call layout,top,run FLOW_VARIANT=$(ECO1_VARIANT) RUN_SCRIPT=$(SCRIPTS)/eco_reset_values.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco)
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_final.sdc

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb $(FBANK_GDS)
	$(call layout,top,do-6_report do-gds FLOW_VARIANT=$(ECO1_VARIANT))

$(ECO1_LAYOUT)/final.gds $(ECO1_LAYOUT)/final.def &: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(ECO1_LAYOUT)
	cp $< $(ECO1_LAYOUT)/final.gds
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_LAYOUT)/final.def
	STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_PARASITICS=spef STAGE_SPEF=$(ECO1_RESULTS)/6_final.spef \
	STAGE_FIGURES=$(ECO1_LAYOUT)/final_figures.txt STAGE_REPORT=$(ECO1_LAYOUT)/final_report.txt \
	  $(call layout,top,run FLOW_VARIANT=$(ECO1_VARIANT) RUN_SCRIPT=$(SCRIPTS)/report_stage.tcl \
	    RUN_LOG_NAME_STEM=report_final) > /dev/null
	$(call record_status,top_eco1,final,$(ECO1_LOGS)/6_*.log)

# The picture and the hand-off views of the ECO layout
$(ECO1_LAYOUT)/irx_top.png: $(ECO1_LAYOUT)/final.def $(SCRIPTS)/save_picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(call layout,top,run FLOW_VARIANT=$(ECO1_VARIANT) OPENROAD_EXE=$(PICTURE_EXE) \
	    RUN_SCRIPT=$(SCRIPTS)/save_picture.tcl RUN_LOG_NAME_STEM=picture) > /dev/null

$(ECO1_VIEWS_DIR)/irx_top.lef $(foreach corner,slow fast typ,$(ECO1_VIEWS_DIR)/irx_top_$(corner).lib) &: \
    $(ECO1_LAYOUT)/final.gds $(TOP_VIEWS_SDC) $(SCRIPTS)/write_views.tcl $(SCRIPTS)/open_reserved_tracks.tcl \
    $(ABSTRACT_LEF_HOOK)
	mkdir -p $(ECO1_VIEWS_DIR)
	$(foreach corner,slow fast typ,\
	  VIEW_SOURCE=6_final VIEW_SPEF=$(ECO1_RESULTS)/6_final.spef VIEW_SDC=$(TOP_VIEWS_SDC) \
	  VIEW_DIR=$(ECO1_VIEWS_DIR) VIEW_ABSTRACT=$(if $(filter slow,$(corner)),1,0) VIEW_OPEN_TRACKS=1 \
	  $(call layout,top,run FLOW_VARIANT=$(ECO1_VARIANT) CORNERS=$(corner) \
	    RUN_SCRIPT=$(SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner)) \
	    > $(ECO1_VIEWS_DIR)/views_$(corner).log 2>&1 &&) true
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_VIEWS_DIR)/irx_top.v
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_VIEWS_DIR)/irx_top.spef

# --------------------------------------------------------------------------
# The project's own checks on the ECO layout, as on the release's, with the
# partition's release layout and views

ECO1_RUNS := $(ECO1)/runs
ECO1_SIGNOFF_RUN := $(PROJECT_DIR)/build/signoff/irx_top_eco1
ECO1_DEF := $(ECO1_LAYOUT)/final.def
ECO1_CHECKS_OUT := $(PROJECT_DIR)/build/checks/eco1
ECO1_SCAN_OUT := $(PROJECT_DIR)/build/scan/eco1
ECO1_SOURCES = TOP_RTL='$(ECO1_TOP_RTL)' FBANK_RTL='$(ECO1_FBANK_RTL)' RTL_INCLUDE_DIRS=$(ECO1_SRC)/rtl
ECO1_ROUTED_NETLISTS = GATE_FBANK_NETLIST=$(FBANK_VIEWS_DIR)/irx_fbank.v GATE_TOP_NETLIST=$(ECO1_VIEWS_DIR)/irx_top.v
ECO1_ROUTED_SPEF = - $(ECO1_VIEWS_DIR)/irx_top.spef \
  $(foreach i,0 1 2 3,u_fbank$(i) $(FBANK_VIEWS_DIR)/irx_fbank.spef)

.PHONY: signoff-eco1 rules-eco1 floorplan-eco1 eq-eco1 scan-eco1 xstate-eco1 idle-power-eco1
.PHONY: flat-timing-eco1 flat-clocks-eco1 ir-levels-eco1

# The configuration reads the patched sources through their own design.json.
signoff-eco1: eco1-design
	$(SIGNOFF) run signoff/irx_top_eco1.toml -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_ARGS)

rules-eco1:
	$(MAKE) --no-print-directory rules-top TOP_RULES_DEF=$(ECO1_DEF) TOP_RULES_STAGE= \
	  CHECKS_OUT=$(ECO1_CHECKS_OUT)

floorplan-eco1:
	$(MAKE) --no-print-directory check-floorplan-top TOP_FLOORPLAN_DEF=$(ECO1_DEF) \
	  TOP_PARTITION_DEF=$(BUILD)/fbank/final.def CHECKS_OUT=$(ECO1_CHECKS_OUT)

# Against the patched RTL
eq-eco1: eco1-src
	$(MAKE) --no-print-directory eq-top EQ_TOP_DEF=$(ECO1_DEF) EQ_TOP_OUT=$(PROJECT_DIR)/build/equiv/eco1 \
	  $(ECO1_SOURCES)

# Shift through every chain of the ECO layout. Its chains must hold the
# same flops in the same order as the release's, with every changed flop
# on one.
scan-eco1:
	$(MAKE) --no-print-directory scan-top SCAN_TOP_DEF=$(ECO1_DEF) SCAN_TOP_PARTITION_DEF=$(BUILD)/fbank/final.def \
	  SCAN_TOP_OUT=$(ECO1_SCAN_OUT)
	$(call scan_trace,top,$(BUILD)/top/final.def,$(SCAN_TOP_LEFS),$(ECO1_SCAN_OUT)/release,$(ECO1_SCAN_OUT)/partition/chains.txt)
	@cmp $(ECO1_SCAN_OUT)/release/chain_members.txt $(ECO1_SCAN_OUT)/chain_members.txt \
	  || { echo "scan eco1: FAIL, the chains differ from the release's"; exit 1; }
	@missing=0; while read -r register before after; do \
	  grep -qF "$$(echo "$$register" | sed 's/\[/\\[/g; s/\]/\\]/g')\$$" $(ECO1_SCAN_OUT)/chain_members.txt \
	    || { echo "scan eco1: $$register is on no chain"; missing=$$((missing + 1)); }; \
	done < $(ECO1_CHANGES); \
	[ $$missing -eq 0 ] && echo "scan eco1: PASS, chains as in the release, $$(wc -l < $(ECO1_CHANGES)) changed flops on them"

xstate-eco1: eco1-views
	$(MAKE) --no-print-directory xstate-synth $(ECO1_ROUTED_NETLISTS) XSTATE_OUT=$(ROUTED_OUT)/eco1-xstate

# The workload and idle runs of the patched testbench
idle-power-eco1: eco1-views eco1-src
	$(MAKE) --no-print-directory idle-power $(ECO1_ROUTED_NETLISTS) POWER_OUT=$(ROUTED_OUT)/eco1-power \
	  POWER_SPEF='$(ECO1_ROUTED_SPEF)' BENCH_FILES='$(ECO1_BENCH_FILES)' BENCH_INCLUDE='$(ECO1_BENCH_INCLUDE)'

# Flat timing, clocks and drop read the partition's sign-off run and the ECO
# top's, under the level names that the checks expect.
# Where a run lacks its netlist or parasitics, flat timing takes the flow's
# layouts instead, so those are named too.
ECO1_FLOW := $(ECO1)/flow

$(ECO1_RUNS) $(ECO1_FLOW):
	mkdir -p $(ECO1_RUNS) $(ECO1_FLOW)
	ln -sfn $(PROJECT_DIR)/build/signoff/irx_fbank $(ECO1_RUNS)/irx_fbank
	ln -sfn $(ECO1_SIGNOFF_RUN) $(ECO1_RUNS)/irx_top
	ln -sfn $(BUILD)/fbank $(ECO1_FLOW)/fbank
	ln -sfn $(ECO1_LAYOUT) $(ECO1_FLOW)/top

flat-timing-eco1 flat-clocks-eco1: | $(ECO1_RUNS) $(ECO1_FLOW)
	$(MAKE) --no-print-directory $(patsubst %-eco1,%,$@) LEVEL_RUNS=$(ECO1_RUNS) LEVEL_FLOW=$(ECO1_FLOW) \
	  FLAT_OUT=$(PROJECT_DIR)/build/own2/eco1-flat

ir-levels-eco1: | $(ECO1_RUNS)
	$(MAKE) --no-print-directory ir-levels IR_RUNS=$(ECO1_RUNS) IR_OUT=$(PROJECT_DIR)/build/own2/eco1-ir
