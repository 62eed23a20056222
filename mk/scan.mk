# Scan shift simulation of the placed levels, and its planted fault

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

ifndef scan_sim
include $(PROJECT_DIR)/tools/sim.mk
endif

SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 180
SCAN_TRACE_TOOL ?= openroad
SCAN_OUT ?= $(PROJECT_DIR)/build/scan
SCAN_FBANK_DEF ?= $(FBANK_PLACED_DEF)
SCAN_TOP_DEF ?= $(TOP_PLACED_DEF)
SCAN_TOP_PARTITION_DEF ?= $(SCAN_FBANK_DEF)
SCAN_FBANK_OUT ?= $(SCAN_OUT)/fbank
SCAN_TOP_OUT ?= $(SCAN_OUT)/top
SCAN_FAULTS := $(PROJECT_DIR)/tests/faults/scan_expected.txt

SCAN_PARTITION := irx_fbank
SCAN_CLOCKS := clk_core clk_adc hclk
SCAN_RESETS := rst_core_n rst_adc_n hresetn
SCAN_KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SCAN_FBANK_LEFS := $(SCAN_KIT_LEFS) $(foreach m,$(FBANK_MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
SCAN_TOP_LEFS := $(SCAN_KIT_LEFS) $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lef/$(m).lef) \
                 $(FBANK_VIEWS_DIR)/irx_fbank.lef
SCAN_MODEL_FILES := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
                    $(sort $(wildcard $(SRAM_DIR)/verilog/*.v))

# $(call scan_trace,LEVEL,DEF,LEFS,OUT,PARTITION_TABLE): netlist, chain table
# and testbench files of a level; prints the chains
define scan_trace
	@mkdir -p $(4)
	@SCAN_LEVEL=$(1) SCAN_DEF='$(2)' SCAN_LEFS='$(3)' SCAN_OUT='$(4)' SCAN_PARTITION_TABLE='$(5)' \
	  SCAN_MODEL_FILES='$(SCAN_MODEL_FILES)' SCAN_CLOCKS='$(SCAN_CLOCKS)' SCAN_RESETS='$(SCAN_RESETS)' \
	  SCAN_PARTITION=$(SCAN_PARTITION) \
	  timeout $(SCAN_TIMEOUT) $(SCAN_TRACE_TOOL) -exit -no_init -threads $(SCAN_THREADS) \
	    $(PROJECT_DIR)/scripts/scan/trace_chains.tcl > $(4)/trace.log 2>&1; status=$$?; \
	  grep '^trace:' $(4)/trace.log; \
	  if [ $$status -eq 124 ]; then \
	    echo "scan $(1): FAIL, the trace did not end within $(SCAN_TIMEOUT) s"; exit 1; \
	  elif [ $$status -ne 0 ]; then \
	    echo "scan $(1): FAIL, the chains were not traced (exit $$status, see $(4)/trace.log)"; exit 1; \
	  fi
endef

# $(call scan_shift,LEVEL,OUT,NETLISTS,MODEL_LISTS): run the testbench on the
# netlists with the cell models that the traces found
define scan_shift
	@sort -u $(4) > $(2)/files.f
	@printf '%s\n' $(3) $(2)/scan_shift_dut.sv $(PROJECT_DIR)/tb/scan_shift_tb.sv >> $(2)/files.f
	@timeout $(SCAN_TIMEOUT) $(call scan_sim,$(2),$(2)/files.f,scan_shift_tb,$(SCAN_THREADS)) \
	  > $(2)/shift.log 2>&1; status=$$?; \
	  grep -E '^(chain [0-9]+|scan $(1)):' $(2)/shift.log; \
	  if [ $$status -eq 124 ]; then \
	    echo "scan $(1): FAIL, the simulation did not end within $(SCAN_TIMEOUT) s"; exit 1; \
	  elif [ $$status -ne 0 ] || ! grep -q '^scan $(1): PASS$$' $(2)/shift.log; then \
	    echo "scan $(1): FAIL (exit $$status, see $(2)/shift.log)"; exit 1; \
	  fi
endef

.PHONY: scan-fbank scan-top scan-faults

scan-fbank:
	@rm -rf $(SCAN_FBANK_OUT)
	$(call scan_trace,fbank,$(SCAN_FBANK_DEF),$(SCAN_FBANK_LEFS),$(SCAN_FBANK_OUT),none)
	$(call scan_shift,fbank,$(SCAN_FBANK_OUT),$(SCAN_FBANK_OUT)/irx_fbank.v,$(SCAN_FBANK_OUT)/models.f)

# The partitions run as their own netlists, traced first for their chain lengths.
scan-top:
	@rm -rf $(SCAN_TOP_OUT)
	$(call scan_trace,fbank,$(SCAN_TOP_PARTITION_DEF),$(SCAN_FBANK_LEFS),$(SCAN_TOP_OUT)/partition,none)
	$(call scan_trace,top,$(SCAN_TOP_DEF),$(SCAN_TOP_LEFS),$(SCAN_TOP_OUT),$(SCAN_TOP_OUT)/partition/chains.txt)
	$(call scan_shift,top,$(SCAN_TOP_OUT),$(SCAN_TOP_OUT)/partition/irx_fbank.v $(SCAN_TOP_OUT)/irx_top.v,\
	  $(SCAN_TOP_OUT)/partition/models.f $(SCAN_TOP_OUT)/models.f)

# Each planted fault is made from the partition's placed layout, and the
# partition's run must fail on it with the expected line.
scan-faults:
	@mkdir -p $(SCAN_OUT)/faults
	@passed=0; failed=0; \
	while read -r fault pattern; do \
	  case "$$fault" in ''|'#'*) continue ;; esac; \
	  def=$(SCAN_OUT)/faults/$$fault.def; \
	  log=$(SCAN_OUT)/faults/$$fault.log; \
	  rm -f $$def; \
	  if ! FAULT_LEFS='$(SCAN_FBANK_LEFS)' FAULT_INPUT=$(SCAN_FBANK_DEF) FAULT_OUTPUT=$$def \
	      $(SCAN_TRACE_TOOL) -exit -no_init $(PROJECT_DIR)/tests/faults/$$fault.tcl \
	      > $(SCAN_OUT)/faults/$$fault.make.log 2>&1 || [ ! -s $$def ]; then \
	    echo "fault $$fault: the faulty layout was not made, see $(SCAN_OUT)/faults/$$fault.make.log"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  grep '^fault:' $(SCAN_OUT)/faults/$$fault.make.log; \
	  $(MAKE) --no-print-directory scan-fbank SCAN_FBANK_DEF=$$def \
	    SCAN_FBANK_OUT=$(SCAN_OUT)/faults/$$fault > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq "$$pattern" $$log; then \
	    echo "fault $$fault: scan-fbank failed with: $$(grep -Em1 "$$pattern" $$log)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "fault $$fault: NOT CAUGHT (exit $$status, no line matching '$$pattern'), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(SCAN_FAULTS); \
	echo "scan faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
