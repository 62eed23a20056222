# Rules and floorplan checks on the placed layouts, and their planted faults
#
# The flow's target floorplan-fbank builds the floorplan, so the floorplan
# checks are named check-floorplan-LEVEL.

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_DIR ?= $(PROJECT_DIR)/flow
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FBANK_VIEWS_DIR ?= $(PROJECT_DIR)/build/flow/fbank/views

CHECK_TOOL ?= openroad
CHECKS_OUT ?= $(PROJECT_DIR)/build/checks
CHECK_RULES := $(PROJECT_DIR)/scripts/check_rules.tcl
CHECK_FLOORPLAN := $(PROJECT_DIR)/scripts/check_floorplan.tcl
FAULTS_DIR := $(PROJECT_DIR)/tests/faults

# Layouts and their stages: words pre-cts (no clock tree yet), pre-route
# and pre-stitch, none once a layout is routed
FBANK_PLACED_DEF ?= $(PROJECT_DIR)/build/flow/fbank/irx_fbank_placed.def
TOP_PLACED_DEF ?= $(PROJECT_DIR)/build/flow/top/irx_top_placed.def
FBANK_RULES_DEF ?= $(FBANK_PLACED_DEF)
FBANK_RULES_STAGE ?= pre-cts
TOP_RULES_DEF ?= $(TOP_PLACED_DEF)
TOP_RULES_STAGE ?= pre-cts
FBANK_FLOORPLAN_DEF ?= $(FBANK_PLACED_DEF)
FBANK_FLOORPLAN_STAGE ?=
TOP_FLOORPLAN_DEF ?= $(TOP_PLACED_DEF)
TOP_FLOORPLAN_STAGE ?=
TOP_PARTITION_DEF ?= $(FBANK_FLOORPLAN_DEF)
FAULT_BASE_DEF ?= $(FBANK_PLACED_DEF)

# $(call flow_setting,LEVEL,VARIABLE): a setting from flow/LEVEL/config.mk
flow_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_DIR)/$(1)/config.mk \
  FLOW_DIR=$(FLOW_DIR) SRAM_DIR=$(SRAM_DIR) FBANK_VIEWS_DIR=$(FBANK_VIEWS_DIR) \
  --eval 'check-print-setting: ; @echo $$($(2))' check-print-setting)

KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
check_lefs = $(KIT_LEFS) $(call flow_setting,$(1),ADDITIONAL_LEFS)

# $(call rules_env,LEVEL,DEF,STAGE,REPORT)
rules_env = CHECK_LEVEL=$(1) CHECK_DEF="$(2)" CHECK_STAGE="$(3)" CHECK_REPORT="$(4)" \
  CHECK_LEFS='$(call check_lefs,$(1))' \
  CHECK_RESERVED_TRACKS_TCL='$(FLOW_DIR)/scripts/reserved_tracks.tcl' \
  CHECK_TRUNK_NDR='$(call flow_setting,$(1),TRUNK_NDR)' \
  CHECK_PARTITIONS='$(call flow_setting,top,TOP_PARTITION)'

# $(call floorplan_env,LEVEL,DEF,STAGE,REPORT)
floorplan_env = CHECK_LEVEL=$(1) CHECK_DEF="$(2)" CHECK_STAGE="$(3)" CHECK_REPORT="$(4)" \
  CHECK_LEFS='$(call check_lefs,$(1))' \
  CHECK_HALO_TCL='$(call flow_setting,$(1),TAPCELL_TCL)' \
  MACRO_PLACE_HALO='$(call flow_setting,$(1),MACRO_PLACE_HALO)' \
  CHECK_SCAN_CHAINS='$(call flow_setting,$(1),SCAN_CHAINS)' \
  CHECK_SCAN_MAX_LENGTH='$(call flow_setting,$(1),SCAN_MAX_LENGTH)' \
  CHECK_MAX_ROUTING_LAYER='$(call flow_setting,$(1),MAX_ROUTING_LAYER)' \
  CHECK_PARTITIONS='$(call flow_setting,top,TOP_PARTITION)' \
  CHECK_PARTITION_DEF='$(TOP_PARTITION_DEF)' \
  CHECK_PARTITION_LEFS='$(call check_lefs,fbank)'

CHECK_RUN = $(CHECK_TOOL) -exit -no_init

# $(call run_check,ENVIRONMENT,SCRIPT,NAME): run a check, keep its log and
# report under NAME, and show the log without the reader's messages
define run_check
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/$(3).rpt
	@$(1) $(CHECK_RUN) $(2) > $(CHECKS_OUT)/$(3).log 2>&1; status=$$?; \
	  grep -v '^\[INFO ODB' $(CHECKS_OUT)/$(3).log; exit $$status
endef

.PHONY: rules-fbank rules-top check-floorplan-fbank check-floorplan-top check-floorplan check-faults

rules-fbank:
	$(call run_check,$(call rules_env,fbank,$(FBANK_RULES_DEF),$(FBANK_RULES_STAGE),$(CHECKS_OUT)/rules-fbank.rpt),$(CHECK_RULES),rules-fbank)

rules-top:
	$(call run_check,$(call rules_env,top,$(TOP_RULES_DEF),$(TOP_RULES_STAGE),$(CHECKS_OUT)/rules-top.rpt),$(CHECK_RULES),rules-top)

check-floorplan-fbank:
	$(call run_check,$(call floorplan_env,fbank,$(FBANK_FLOORPLAN_DEF),$(FBANK_FLOORPLAN_STAGE),$(CHECKS_OUT)/floorplan-fbank.rpt),$(CHECK_FLOORPLAN),floorplan-fbank)

check-floorplan-top:
	$(call run_check,$(call floorplan_env,top,$(TOP_FLOORPLAN_DEF),$(TOP_FLOORPLAN_STAGE),$(CHECKS_OUT)/floorplan-top.rpt),$(CHECK_FLOORPLAN),floorplan-top)

# CI places the partition only.
check-floorplan: check-floorplan-fbank

# Each planted fault must make its check fail with the expected line. The
# faulty layouts are made from the partition's placed layout.
check-faults:
	@mkdir -p $(CHECKS_OUT)/faults
	@passed=0; failed=0; \
	while read -r fault check stage pattern; do \
	  case "$$fault" in ''|'#'*) continue ;; esac; \
	  [ "$$stage" = - ] && stage=; \
	  name=$$fault-$$check; \
	  def=$(CHECKS_OUT)/faults/$$fault.def; \
	  report=$(CHECKS_OUT)/faults/$$name.rpt; \
	  log=$(CHECKS_OUT)/faults/$$name.log; \
	  rm -f $$report; \
	  if [ "$$fault" = base ]; then \
	    def=$(FAULT_BASE_DEF); \
	  elif ! FAULT_LEFS='$(call check_lefs,fbank)' FAULT_INPUT=$(FAULT_BASE_DEF) FAULT_OUTPUT=$$def \
	      $(CHECK_RUN) $(FAULTS_DIR)/$$fault.tcl > $(CHECKS_OUT)/faults/$$fault.make.log 2>&1 \
	      || [ ! -s $$def ]; then \
	    echo "fault $$fault: the faulty layout was not made, see $(CHECKS_OUT)/faults/$$fault.make.log"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  if [ $$check = rules ]; then \
	    $(call rules_env,fbank,$$def,$$stage,$$report) $(CHECK_RUN) $(CHECK_RULES) > $$log 2>&1; \
	  else \
	    $(call floorplan_env,fbank,$$def,$$stage,$$report) $(CHECK_RUN) $(CHECK_FLOORPLAN) > $$log 2>&1; \
	  fi; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq "$$pattern" $$report 2> /dev/null; then \
	    echo "fault $$fault: $$check failed with: $$(grep -Em1 "$$pattern" $$report)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "fault $$fault: NOT CAUGHT by $$check (exit $$status, no line matching '$$pattern'), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(FAULTS_DIR)/expected.txt; \
	echo "faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
