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
# Each layout SDC with the files that it sources, for the stamps
FBANK_SDC_FILES := $(FBANK_SDC) $(addprefix $(dir $(FBANK_SDC)),irx_fbank.ports.sdc irx_fbank.func.sdc)
TOP_SDC_FILES := $(TOP_SDC) $(addprefix $(dir $(TOP_SDC)),irx_top.ports.sdc irx_top.func.sdc)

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
export FBANK_GDS := $(FBANK)/final.gds
FBANK_VIEWS_SDC ?= $(PROJECT_DIR)/constraints/irx_fbank.views.sdc
FBANK_VIEWS := $(FBANK_VIEWS_DIR)/irx_fbank.lef \
               $(foreach c,slow fast typ,$(FBANK_VIEWS_DIR)/irx_fbank_$(c).lib)
TOP_NETLIST := $(TOP)/synth/irx_top.v
TOP_VIEWS_DIR := $(TOP)/views
# The top's views are of functional mode, with scan held off.
TOP_VIEWS_SDC ?= $(PROJECT_DIR)/constraints/irx_top.func.sdc
TOP_FLOORPLAN_ODB := $(call RESULTS,top,irx_top)/2_floorplan.odb
TOP_PLACED_ODB := $(call RESULTS,top,irx_top)/3_place.odb
TOP_GLOBAL_PLACED_DEF := $(TOP)/irx_top_global_placed.def
TOP_PLACED_DEF := $(TOP)/irx_top_placed.def

# Stage scripts, for the stamps
FLOORPLAN_SCRIPTS := tracks.tcl floorplan_util.tcl reserved_tracks.tcl reserve_m5.tcl \
                     pdn_stacks.tcl scan_replace.tcl rows.tcl pdn_util.tcl outline.tcl
PLACE_SCRIPTS := padding.tcl scan_stitch.tcl scan_util.tcl floorplan_util.tcl share_ties.tcl \
                 export_place.tcl check_place.tcl spare_cells.tcl global_place_skip_io_post.tcl

.PHONY: FORCE
FORCE:

# $(call content_stamp,STAMP,FILES,TEXT): rewrite STAMP only when the
# content of FILES or TEXT differs from what it holds. Each stage depends on
# its stamp, so a stage runs again when the content of its inputs changes,
# not when a file is merely touched. Each check writes a file of its own,
# so that two makes that check one stamp at once do not clash.
define content_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2) | sed 's| $(PROJECT_DIR)/| |'; echo '$(3)'; } > $$new; \
	 if cmp -s $$new $(1); then rm $$new; \
	 else mv $$new $(1); echo "Inputs of $(notdir $(basename $(1))) changed"; fi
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
	$(call content_stamp,$@,$(FBANK_RTL) $(FBANK_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(shell $(SYNTH_EXE) --version) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(FBANK_NETLIST): MEMORIES = $(FBANK_MEMORIES)
$(FBANK_NETLIST): $(FBANK)/synth.stamp
	$(call run_synthesis,irx_fbank,$(FBANK)/synth,$(FBANK_RTL),$(FBANK_SDC),,$(FBANK)/synth.log)
	grep $(SYNTH_ESTIMATE_LINE) $(FBANK)/synth.log

$(FBANK)/floorplan.stamp: $(FBANK_NETLIST) FORCE
	$(call content_stamp,$@,$(FBANK_NETLIST) $(FBANK_SDC_FILES) $(FLOW_DIR)/fbank/config.mk $(FLOW_DIR)/outline.mk \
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

# --------------------------------------------------------------------------
# Top

.PHONY: synth-top floorplan-top place-top
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_FLOORPLAN_ODB)
place-top: $(TOP_PLACED_DEF)

$(TOP)/synth.stamp: MEMORIES = $(TOP_MEMORIES)
$(TOP)/synth.stamp: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(FBANK_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(shell $(SYNTH_EXE) --version) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

# The partition is a black box here; its own sources only declare it.
$(TOP_NETLIST): MEMORIES = $(TOP_MEMORIES)
$(TOP_NETLIST): $(TOP)/synth.stamp
	$(call run_synthesis,irx_top,$(TOP)/synth,$(TOP_RTL) $(filter-out $(TOP_RTL),$(FBANK_RTL)),$(TOP_SDC),irx_fbank,$(TOP)/synth.log)
	grep $(SYNTH_ESTIMATE_LINE) $(TOP)/synth.log

$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(FBANK_VIEWS) FORCE
	$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_SDC_FILES) $(FLOW_DIR)/top/config.mk $(FLOW_DIR)/outline.mk $(FBANK_VIEWS) \
	  $(addprefix $(SCRIPTS)/,$(FLOORPLAN_SCRIPTS) top_macros.tcl pdn_top.tcl) tools/tools.mk,\
	  $(shell $(PNR_EXE) -version))

$(TOP_FLOORPLAN_ODB): $(TOP)/floorplan.stamp
	$(call start_layout,top,irx_top,$(TOP_NETLIST),$(TOP_SDC))
	$(call layout,top,do-1_synth do-floorplan)

$(TOP)/place.stamp: $(TOP)/floorplan.stamp FORCE
	$(call content_stamp,$@,$(TOP)/floorplan.stamp $(FLOW_DIR)/top/config.mk $(FLOW_DIR)/top/pin_positions.tcl \
	  $(addprefix $(SCRIPTS)/,$(PLACE_SCRIPTS) pins_top.tcl),)

$(TOP_PLACED_ODB): $(TOP)/place.stamp $(TOP_FLOORPLAN_ODB)
	$(call layout,top,do-place)

$(TOP_GLOBAL_PLACED_DEF): $(TOP_PLACED_ODB)
	$(call export_stage,top,3_3_place_gp.odb,$@,$(TOP)/global_place_report.txt)

$(TOP_PLACED_DEF): $(TOP_PLACED_ODB) $(TOP_GLOBAL_PLACED_DEF)
	$(call export_stage,top,3_place.odb,$@,$(TOP)/place_report.txt,1)

# --------------------------------------------------------------------------
# Clock tree, routing and finishing, the same stages at both levels

CTS_SCRIPTS := padding.tcl clock_util.tcl memory_clocks.tcl clock_trunks.tcl \
               trunk_pins.tcl cts_pre.tcl cts_post.tcl
ROUTE_SCRIPTS := padding.tcl clock_util.tcl clock_trunks.tcl trunk_pins.tcl \
                 trunk_access.tcl global_route_pre.tcl global_route_pre_top.tcl \
                 partition_antennas.tcl report_stage.tcl
# Detailed routing starts only from a global route without overflow whose
# setup slack at the slow corner is no worse than this (ns).
ROUTE_START_SLACK ?= -0.1
STATUS := $(BUILD)/STATUS.txt
PICTURE_EXE ?= openroad
PICTURE_WIDTH ?= 360

# $(call report_stage,LEVEL,ODB,SDC,PARASITICS,NAME[,SPEF]): figures and
# paths of a saved stage, in NAME_figures.txt and NAME_report.txt
define report_stage
	STAGE_ODB=$(2) STAGE_SDC=$(3) STAGE_PARASITICS=$(4) STAGE_SPEF=$(6) \
	STAGE_FIGURES=$(BUILD)/$(1)/$(5)_figures.txt STAGE_REPORT=$(BUILD)/$(1)/$(5)_report.txt \
	  $(call layout,$(1),run RUN_SCRIPT=$(SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=report_$(5)) \
	  > /dev/null
endef

# $(call record_status,LEVEL,NAME,LOGS): one line of STATUS.txt from a
# stage's figures, the global router's overflow (none is left, or the
# stage fails) and edges over the adjusted capacity, the detailed router's
# violations, and the run time of the stage's logs
define record_status
	@overflow=-; drc=-; \
	 case $(2) in \
	   grt) overflow="0, $$(grep -o '[0-9]* gcell edges exceed the adjusted' $($(1)_LOGS)/5_1_grt.log \
	          | tail -1 | cut -d' ' -f1) edges over the adjusted capacity" ;; \
	   route|final) drc=$$(cat $($(1)_REPORTS)/5_route_drc.rpt 2> /dev/null | grep -c '^violation type') ;; \
	 esac; \
	 { printf '%-6s %-5s ' $(2) $(1); \
	   awk -v overflow="$$overflow" -v drc="$$drc" \
	     '$$2 == "setup" { printf "%s setup %s/%s hold %s/%s | ", $$1, $$3, $$4, $$6, $$7 } \
	      $$1 == "cells" { cells = $$2; area = $$4 } \
	      END { printf "overflow %s | drc %s | cells %s | area %s um2 | ", overflow, drc, cells, area }' \
	     $(BUILD)/$(1)/$(2)_figures.txt; \
	   cat $(3) | awk -F'[: ]+' '/^Elapsed time:/ { n = split($$3 ":" $$4 ":" $$5, t, ":"); \
	     s += (n == 3 && $$5 ~ /^[0-9.]+$$/) ? t[1] * 3600 + t[2] * 60 + t[3] : t[1] * 60 + t[2] } \
	     END { printf "runtime %d s\n", s }'; } | tee -a $(STATUS)
endef

# $(call later_stages,LEVEL,DESIGN,PREFIX): clock tree to GDS of a level
define later_stages
$(1)_RESULTS := $(call RESULTS,$(1),$(2))
$(1)_LOGS := $(BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(2)/base
$(1)_REPORTS := $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(2)/base

.PHONY: cts-$(1) route-$(1) gds-$(1)
cts-$(1): $(BUILD)/$(1)/cts_figures.txt
route-$(1): $(BUILD)/$(1)/route_figures.txt
gds-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.def $(BUILD)/$(1)/$(2).png

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.stamp FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/place.stamp $(FLOW_DIR)/$(1)/config.mk \
	  $(addprefix $(SCRIPTS)/,$(CTS_SCRIPTS)) $(CLOCK_TRUNK_LAYERS_HOOK),)

$$($(1)_RESULTS)/4_cts.odb: $(BUILD)/$(1)/cts.stamp $$($(3)_PLACED_ODB)
	$$(call layout,$(1),do-cts)

$(BUILD)/$(1)/cts_figures.txt: $$($(1)_RESULTS)/4_cts.odb $(SCRIPTS)/report_stage.tcl
	$$(call report_stage,$(1),4_cts.odb,4_cts.sdc,placement,cts)
	$$(call record_status,$(1),cts,$$($(1)_LOGS)/4_1_cts.log)

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/cts.stamp FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/cts.stamp $(addprefix $(SCRIPTS)/,$(ROUTE_SCRIPTS)),)

$$($(1)_RESULTS)/5_1_grt.odb: $(BUILD)/$(1)/route.stamp $(BUILD)/$(1)/cts_figures.txt
	$$(call layout,$(1),do-5_1_grt)

# Global route is judged before the detailed route starts.
$(BUILD)/$(1)/grt_figures.txt: $$($(1)_RESULTS)/5_1_grt.odb $(SCRIPTS)/report_stage.tcl
	$$(call report_stage,$(1),5_1_grt.odb,5_1_grt.sdc,global_route,grt)
	$$(call record_status,$(1),grt,$$($(1)_LOGS)/5_1_grt.log)
	@awk -v limit=$(ROUTE_START_SLACK) '$$$$1 == "slow" && $$$$3 < limit { \
	  print "Setup slack " $$$$3 " ns at global route, under " limit " ns: detailed routing not started"; \
	  exit 1 }' $$@

$$($(1)_RESULTS)/5_route.odb: $(BUILD)/$(1)/grt_figures.txt
	$$(call layout,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(BUILD)/$(1)/route_figures.txt: $$($(1)_RESULTS)/5_route.odb $(SCRIPTS)/report_stage.tcl
	$$(call report_stage,$(1),5_route.odb,5_route.sdc,extraction,route,$(BUILD)/$(1)/route.spef)
	$$(call record_status,$(1),route,$$($(1)_LOGS)/5_2_route.log $$($(1)_LOGS)/5_3_fillcell.log)

$$($(1)_RESULTS)/6_final.gds: $(BUILD)/$(1)/route_figures.txt
	$$(call layout,$(1),do-finish do-gds)

# The final DEF goes with its GDS, so that the two never come from
# different runs.
$(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.def &: $$($(1)_RESULTS)/6_final.gds
	cp $$< $(BUILD)/$(1)/final.gds
	cp $$($(1)_RESULTS)/6_final.def $(BUILD)/$(1)/final.def
	$$(call report_stage,$(1),6_final.odb,6_final.sdc,spef,final,$$($(1)_RESULTS)/6_final.spef)
	$$(call record_status,$(1),final,$$($(1)_LOGS)/6_*.log)

# The picture comes from OpenROAD itself, since the layout tool draws none.
$(BUILD)/$(1)/$(2).png: $(BUILD)/$(1)/final.def $(SCRIPTS)/save_picture.tcl
	PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $$(call layout,$(1),run OPENROAD_EXE=$(PICTURE_EXE) RUN_SCRIPT=$(SCRIPTS)/save_picture.tcl \
	    RUN_LOG_NAME_STEM=picture) > /dev/null
endef

$(eval $(call later_stages,fbank,irx_fbank,FBANK))
$(eval $(call later_stages,top,irx_top,TOP))

# The partitions' layouts go into the top's GDS.
$(top_RESULTS)/6_final.gds: $(FBANK_GDS)

# Hand-off views of a finished level: the abstract, one timing view for each
# corner, each from a session of its own, the netlist and the parasitics.
# The partition's are the top's view of it.
# $(call views,LEVEL,DESIGN,DIR,SDC)
define views
.PHONY: views-$(1)
views-$(1): $(3)/$(2).lef

$(3)/$(2).lef $(3)/$(2).v $(3)/$(2).spef $(foreach corner,slow fast typ,$(3)/$(2)_$(corner).lib) &: \
    $(BUILD)/$(1)/final.gds $(4) $(SCRIPTS)/write_views.tcl $(SCRIPTS)/open_reserved_tracks.tcl \
    $(ABSTRACT_LEF_HOOK)
	mkdir -p $(3)
	$(foreach corner,slow fast typ,\
	  VIEW_SOURCE=6_final VIEW_SPEF=$$($(1)_RESULTS)/6_final.spef VIEW_SDC=$(4) \
	  VIEW_DIR=$(3) VIEW_ABSTRACT=$(if $(filter slow,$(corner)),1,0) \
	  VIEW_OPEN_TRACKS=$(if $(filter top,$(1)),1,0) \
	  $$(call layout,$(1),run CORNERS=$(corner) RUN_SCRIPT=$(SCRIPTS)/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner)) > $(3)/views_$(corner).log 2>&1 &&) true
	cp $$($(1)_RESULTS)/6_final.v $(3)/$(2).v
	cp $$($(1)_RESULTS)/6_final.spef $(3)/$(2).spef
endef

$(eval $(call views,fbank,irx_fbank,$(FBANK_VIEWS_DIR),$(FBANK_VIEWS_SDC)))
$(eval $(call views,top,irx_top,$(TOP_VIEWS_DIR),$(TOP_VIEWS_SDC)))

# Both levels to GDS and hand-off views, with the placed DEFs that the
# equivalence, scan and floorplan checks read
.PHONY: layout
layout: place gds-fbank gds-top views-top

.PHONY: place clean-flow
place: place-fbank place-top

clean-flow:
	rm -rf $(BUILD)

# Make fragments of the rest of the project (sign-off, checks)
include $(wildcard $(PROJECT_DIR)/mk/*.mk)

# Paths for other scripts: make -s print-VARIABLE
print-%:
	@echo $($*)
