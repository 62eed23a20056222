# Raindrop-IRX build; tools/README.rst says which tool runs each step

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export FLOW_DIR := $(PROJECT_DIR)/flow
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export NUM_CORES := 8

include $(PROJECT_DIR)/tools/tools.mk

.DEFAULT_GOAL := place
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := $(PROJECT_DIR)/build/flow
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SCRIPTS := $(FLOW_DIR)/scripts

# Sources and constraints
RTL_PACKAGE := $(wildcard rtl/irx_pkg.sv)
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
FBANK_RTL ?= $(RTL_PACKAGE) $(COMMON_RTL) $(sort $(wildcard rtl/fbank/*.sv))
TOP_RTL ?= $(RTL_PACKAGE) $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
RTL_INCLUDE_DIRS ?= rtl
export FBANK_SDC ?= $(PROJECT_DIR)/constraints/irx_fbank.sdc
export TOP_SDC ?= $(PROJECT_DIR)/constraints/irx_top.sdc

# Libraries for synthesis, slow corner
FBANK_MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                  RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist
SYNTH_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
             $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
SYNTH_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
# Scan flops come later, from the scan step; the rest as the platform bars.
SYNTH_DONT_USE = sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1

FBANK := $(BUILD)/fbank
TOP := $(BUILD)/top
RESULTS = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(2)/base

# Outputs for sign-off and the next stages
FBANK_NETLIST := $(FBANK)/synth/irx_fbank.v
FBANK_FLOORPLAN_ODB := $(call RESULTS,fbank,irx_fbank)/2_floorplan.odb
FBANK_PLACED_ODB := $(call RESULTS,fbank,irx_fbank)/3_place.odb
FBANK_GLOBAL_PLACED_DEF := $(FBANK)/irx_fbank_global_placed.def
FBANK_PLACED_DEF := $(FBANK)/irx_fbank_placed.def
export FBANK_VIEWS_DIR := $(FBANK)/views
FBANK_VIEWS_SDC ?= $(PROJECT_DIR)/constraints/irx_fbank.views.sdc
FBANK_VIEWS := $(FBANK_VIEWS_DIR)/irx_fbank.lef \
               $(foreach c,slow fast typ,$(FBANK_VIEWS_DIR)/irx_fbank_$(c).lib)
TOP_NETLIST := $(TOP)/synth/irx_top.v
TOP_FLOORPLAN_ODB := $(call RESULTS,top,irx_top)/2_floorplan.odb
TOP_PLACED_ODB := $(call RESULTS,top,irx_top)/3_place.odb
TOP_GLOBAL_PLACED_DEF := $(TOP)/irx_top_global_placed.def
TOP_PLACED_DEF := $(TOP)/irx_top_placed.def

# Stage scripts, for the stamps
FLOORPLAN_SCRIPTS := tracks.tcl floorplan_util.tcl reserved_tracks.tcl reserve_m5.tcl \
                     pdn_stacks.tcl scan_replace.tcl rows.tcl pdn_util.tcl
PLACE_SCRIPTS := padding.tcl scan_stitch.tcl scan_util.tcl floorplan_util.tcl \
                 export_place.tcl check_place.tcl

.PHONY: FORCE
FORCE:

# $(call content_stamp,STAMP,FILES,TEXT): rewrite STAMP only when the
# content of FILES or TEXT differs from what it holds. Each stage depends on
# its stamp, so a stage runs again when the content of its inputs changes,
# not when a file is merely touched.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's| $(PROJECT_DIR)/| |'; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	 else mv $(1).new $(1); echo "Inputs of $(notdir $(basename $(1))) changed"; fi
endef

# $(call layout,LEVEL,TARGETS): run stages of the stock flow for a level
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs $(2)
endef

# $(call start_layout,LEVEL,DESIGN,NETLIST,SDC): hand the netlist to the flow.
# The SDC is sourced from its own folder, so that the files it reads are found.
define start_layout
	mkdir -p $(call RESULTS,$(1),$(2))
	cp $(3) $(call RESULTS,$(1),$(2))/1_2_yosys.v
	echo "source $(abspath $(4))" > $(call RESULTS,$(1),$(2))/1_2_yosys.sdc
endef

# $(call export_stage,LEVEL,ODB,DEF,REPORT,CHECK): DEF and slack of a saved
# stage, and with CHECK=1 the placement checks (check_place.tcl)
define export_stage
	STAGE_ODB=$(2) STAGE_DEF=$(3) STAGE_REPORT=$(4) STAGE_CHECK=$(5) \
	  $(call layout,$(1),run RUN_SCRIPT=$(SCRIPTS)/export_place.tcl \
	    RUN_LOG_NAME_STEM=export_$(basename $(2)))
	head -3 $(4)
endef

# --------------------------------------------------------------------------
# Partition

.PHONY: synth-fbank floorplan-fbank place-fbank
synth-fbank: $(FBANK_NETLIST)
floorplan-fbank: $(FBANK_FLOORPLAN_ODB)
place-fbank: $(FBANK_PLACED_DEF)

$(FBANK)/synth.stamp: MEMORIES = $(FBANK_MEMORIES)
$(FBANK)/synth.stamp: FORCE
	$(call content_stamp,$@,$(FBANK_RTL) $(FBANK_SDC) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(shell $(SYNTH_EXE) --version) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(FBANK_NETLIST): MEMORIES = $(FBANK_MEMORIES)
$(FBANK_NETLIST): $(FBANK)/synth.stamp
	$(call run_synthesis,irx_fbank,$(FBANK)/synth,$(FBANK_RTL),$(FBANK_SDC),,$(FBANK)/synth.log)
	grep FLOW-040 $(FBANK)/synth.log

$(FBANK)/floorplan.stamp: $(FBANK_NETLIST) FORCE
	$(call content_stamp,$@,$(FBANK_NETLIST) $(FBANK_SDC) $(FLOW_DIR)/fbank/config.mk \
	  $(addprefix $(SCRIPTS)/,$(FLOORPLAN_SCRIPTS) fbank_macros.tcl pdn_fbank.tcl) tools/tools.mk,\
	  $(shell $(PNR_EXE) -version))

$(FBANK_FLOORPLAN_ODB): $(FBANK)/floorplan.stamp
	$(call start_layout,fbank,irx_fbank,$(FBANK_NETLIST),$(FBANK_SDC))
	$(call layout,fbank,do-1_synth do-floorplan)

$(FBANK)/place.stamp: $(FBANK)/floorplan.stamp FORCE
	$(call content_stamp,$@,$(FBANK)/floorplan.stamp $(FLOW_DIR)/fbank/config.mk \
	  $(addprefix $(SCRIPTS)/,$(PLACE_SCRIPTS) pins_fbank.tcl),)

$(FBANK_PLACED_ODB): $(FBANK)/place.stamp $(FBANK_FLOORPLAN_ODB)
	$(call layout,fbank,do-place)

$(FBANK_GLOBAL_PLACED_DEF): $(FBANK_PLACED_ODB)
	$(call export_stage,fbank,3_3_place_gp.odb,$@,$(FBANK)/global_place_report.txt)

$(FBANK_PLACED_DEF): $(FBANK_PLACED_ODB) $(FBANK_GLOBAL_PLACED_DEF)
	$(call export_stage,fbank,3_place.odb,$@,$(FBANK)/place_report.txt,1)

# Views of the placed partition for the top: the abstract, and one timing
# view for each corner, each from a session of its own
.PHONY: views-fbank-placed
views-fbank-placed: $(FBANK_VIEWS)

$(FBANK_VIEWS) &: $(FBANK_PLACED_ODB) $(FBANK_VIEWS_SDC) $(SCRIPTS)/write_views.tcl
	mkdir -p $(FBANK_VIEWS_DIR)
	$(foreach corner,slow fast typ,\
	  VIEW_SOURCE=3_place VIEW_SDC=$(FBANK_VIEWS_SDC) VIEW_DIR=$(FBANK_VIEWS_DIR) \
	  VIEW_ABSTRACT=$(if $(filter slow,$(corner)),1,0) \
	  $(call layout,fbank,run CORNERS=$(corner) RUN_SCRIPT=$(SCRIPTS)/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner)) > $(FBANK_VIEWS_DIR)/views_$(corner).log 2>&1 &&) true

# --------------------------------------------------------------------------
# Top

.PHONY: synth-top floorplan-top place-top
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_FLOORPLAN_ODB)
place-top: $(TOP_PLACED_DEF)

$(TOP)/synth.stamp: MEMORIES = $(TOP_MEMORIES)
$(TOP)/synth.stamp: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(FBANK_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(shell $(SYNTH_EXE) --version) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

# The partition is a black box here; its own sources only declare it.
$(TOP_NETLIST): MEMORIES = $(TOP_MEMORIES)
$(TOP_NETLIST): $(TOP)/synth.stamp
	$(call run_synthesis,irx_top,$(TOP)/synth,$(TOP_RTL) $(filter-out $(TOP_RTL),$(FBANK_RTL)),$(TOP_SDC),irx_fbank,$(TOP)/synth.log)
	grep FLOW-040 $(TOP)/synth.log

$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(FBANK_VIEWS) FORCE
	$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(FLOW_DIR)/top/config.mk $(FBANK_VIEWS) \
	  $(addprefix $(SCRIPTS)/,$(FLOORPLAN_SCRIPTS) top_macros.tcl pdn_top.tcl) tools/tools.mk,\
	  $(shell $(PNR_EXE) -version))

$(TOP_FLOORPLAN_ODB): $(TOP)/floorplan.stamp
	$(call start_layout,top,irx_top,$(TOP_NETLIST),$(TOP_SDC))
	$(call layout,top,do-1_synth do-floorplan)

$(TOP)/place.stamp: $(TOP)/floorplan.stamp FORCE
	$(call content_stamp,$@,$(TOP)/floorplan.stamp $(FLOW_DIR)/top/config.mk \
	  $(addprefix $(SCRIPTS)/,$(PLACE_SCRIPTS) pins_top.tcl),)

$(TOP_PLACED_ODB): $(TOP)/place.stamp $(TOP_FLOORPLAN_ODB)
	$(call layout,top,do-place)

$(TOP_GLOBAL_PLACED_DEF): $(TOP_PLACED_ODB)
	$(call export_stage,top,3_3_place_gp.odb,$@,$(TOP)/global_place_report.txt)

$(TOP_PLACED_DEF): $(TOP_PLACED_ODB) $(TOP_GLOBAL_PLACED_DEF)
	$(call export_stage,top,3_place.odb,$@,$(TOP)/place_report.txt,1)

# --------------------------------------------------------------------------
# Later stages

.PHONY: cts-fbank route-fbank gds-fbank views-fbank cts-top route-top gds-top views-top
cts-fbank route-fbank gds-fbank views-fbank cts-top route-top gds-top views-top:
	@echo "$@ is not part of the flow yet" >&2
	@exit 1

.PHONY: place clean-flow
place: place-fbank place-top

clean-flow:
	rm -rf $(BUILD)

# Make fragments of the rest of the project (sign-off, checks)
include $(wildcard $(PROJECT_DIR)/mk/*.mk)

# Paths for other scripts: make -s print-VARIABLE
print-%:
	@echo $($*)
