# Equivalence of each placed level with its RTL, and its planted fault

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FBANK_VIEWS_DIR ?= $(PROJECT_DIR)/build/flow/fbank/views
FBANK_PLACED_DEF ?= $(PROJECT_DIR)/build/flow/fbank/irx_fbank_placed.def
TOP_PLACED_DEF ?= $(PROJECT_DIR)/build/flow/top/irx_top_placed.def
FBANK_MEMORIES ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                  RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_MEMORIES ?= RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_INCLUDE_DIRS ?= rtl

ifndef equiv_run
include $(PROJECT_DIR)/tools/equiv.mk
endif

EQ_OUT ?= $(PROJECT_DIR)/build/equiv
EQ_NETLIST_TOOL ?= openroad
EQ_FBANK_DEF ?= $(FBANK_PLACED_DEF)
EQ_TOP_DEF ?= $(TOP_PLACED_DEF)
EQ_FBANK_OUT ?= $(EQ_OUT)/fbank
EQ_TOP_OUT ?= $(EQ_OUT)/top
EQ_FAULTS := $(PROJECT_DIR)/tests/faults/eq_expected.txt

# Functional mode only. The scan outputs are left out on both sides, since
# the RTL ties them to 0 and the chains are stitched in the layout.
EQ_HELD := scan_en=0 test_mode=0
EQ_LEFT_OUT := scan_out

# Libraries and sources of each level
EQ_KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
EQ_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memory_lefs = $(foreach m,$(1),$(SRAM_DIR)/lef/$(m).lef)
memory_libs = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

EQ_FBANK_LEFS := $(EQ_KIT_LEFS) $(call memory_lefs,$(FBANK_MEMORIES))
EQ_FBANK_LIBS := $(EQ_KIT_LIB) $(call memory_libs,$(FBANK_MEMORIES))
EQ_FBANK_CLOCKS := clk_core

# The top sees the partition as a box, compared at its pins.
EQ_TOP_LEFS := $(EQ_KIT_LEFS) $(call memory_lefs,$(TOP_MEMORIES)) $(FBANK_VIEWS_DIR)/irx_fbank.lef
EQ_TOP_LIBS := $(EQ_KIT_LIB) $(call memory_libs,$(TOP_MEMORIES))
EQ_TOP_CLOCKS := clk_core clk_adc hclk

# $(call equivalence,LEVEL,DESIGN,DEF,LEFS,LIBS,SOURCES,BOXES,CLOCKS,OUT):
# netlist of the placed DEF against the RTL. The checker refuses paths
# through links and inputs in its own folder, so OUT is resolved and the
# inputs go one folder below it.
define equivalence
	@rm -rf $(9) && mkdir -p $(9)/in
	@out=$$(readlink -f $(9)); \
	  NETLIST_LEFS='$(4)' NETLIST_DEF='$(3)' NETLIST_OUT=$$out/$(2).v \
	    $(EQ_NETLIST_TOOL) -exit -no_init -threads $(EQ_THREADS) \
	    $(PROJECT_DIR)/scripts/equiv/def_netlist.tcl > $$out/netlist.log 2>&1 \
	  && tclsh $(PROJECT_DIR)/scripts/equiv/drop_outputs.tcl $$out/$(2).v $$out/in/netlist.v \
	    $(2) $(EQ_LEFT_OUT) >> $$out/netlist.log 2>&1 \
	  || { grep -E '^(netlist|drop_outputs):' $$out/netlist.log; \
	       echo "eq $(1): FAIL, no netlist from $(3) (see $$out/netlist.log)"; exit 1; }
	@out=$$(readlink -f $(9)); \
	  $(call equiv_reference,$(2),$(5),$(6),$(RTL_INCLUDE_DIRS),$(7),$(EQ_LEFT_OUT),$$out/in/reference.v) \
	    > $$out/reference.log 2>&1 \
	  || { echo "eq $(1): FAIL, the reference was not written (see $$out/reference.log)"; exit 1; }
	@$(call equiv_job,$(2),$(5),$(8),$(EQ_HELD)) > $(9)/job.yaml
	@$(call equiv_run,$(1),$$(readlink -f $(9)))
endef

.PHONY: eq-fbank eq-top eq-faults

eq-fbank:
	$(call equivalence,fbank,irx_fbank,$(EQ_FBANK_DEF),$(EQ_FBANK_LEFS),$(EQ_FBANK_LIBS),\
	  $(FBANK_RTL),,$(EQ_FBANK_CLOCKS),$(EQ_FBANK_OUT))

eq-top:
	$(call equivalence,top,irx_top,$(EQ_TOP_DEF),$(EQ_TOP_LEFS),$(EQ_TOP_LIBS),\
	  $(TOP_RTL) $(filter-out $(TOP_RTL),$(FBANK_RTL)),irx_fbank,$(EQ_TOP_CLOCKS),$(EQ_TOP_OUT))

# Each planted fault is made from the partition's placed layout, and the
# partition's check must fail on it with the expected line.
eq-faults:
	@mkdir -p $(EQ_OUT)/faults
	@passed=0; failed=0; \
	while read -r fault pattern; do \
	  case "$$fault" in ''|'#'*) continue ;; esac; \
	  def=$(EQ_OUT)/faults/$$fault.def; \
	  log=$(EQ_OUT)/faults/$$fault.log; \
	  rm -f $$def; \
	  if ! FAULT_LEFS='$(EQ_FBANK_LEFS)' FAULT_INPUT=$(EQ_FBANK_DEF) FAULT_OUTPUT=$$def \
	      $(EQ_NETLIST_TOOL) -exit -no_init $(PROJECT_DIR)/tests/faults/$$fault.tcl \
	      > $(EQ_OUT)/faults/$$fault.make.log 2>&1 || [ ! -s $$def ]; then \
	    echo "fault $$fault: the faulty layout was not made, see $(EQ_OUT)/faults/$$fault.make.log"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  grep '^fault:' $(EQ_OUT)/faults/$$fault.make.log; \
	  $(MAKE) --no-print-directory eq-fbank EQ_FBANK_DEF=$$def \
	    EQ_FBANK_OUT=$(EQ_OUT)/faults/$$fault > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq "$$pattern" $$log; then \
	    echo "fault $$fault: eq-fbank failed with: $$(grep -Em1 "$$pattern" $$log)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "fault $$fault: NOT CAUGHT (exit $$status, no line matching '$$pattern'), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(EQ_FAULTS); \
	echo "eq faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
