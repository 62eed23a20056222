# Unit testbenches of the RTL

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PDK_ROOT ?= /opt/pdk
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

ifndef sim_unit
include $(PROJECT_DIR)/tools/sim.mk
endif

UNIT_OUT ?= $(PROJECT_DIR)/build/unit
UNIT_THREADS ?= 1
UNIT_TIMEOUT ?= 900

UNIT_RTL := $(abspath rtl/irx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/fbank/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
UNIT_MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
UNIT_MODELS := $(foreach m,$(UNIT_MEMORIES),$(SRAM_DIR)/verilog/$(m).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

# Symbols in which receive is disabled: after the 513-sample symbol 16 and
# after the 511-sample symbol 18 of the workload case
DISABLE_SYMBOLS ?= 16 17 18 19
UNIT_PLUSARGS ?=

.PHONY: unit-combiner unit-disable unit-fft16 unit-transform unit-window unit-ahb-regs unit-blocks

# $(call unit_files,NAME,BENCH_FILES)
define unit_files
	@mkdir -p $(UNIT_OUT)/$(1)
	@printf '%s\n' +define+FUNCTIONAL $(UNIT_RTL) $(UNIT_MODELS) $(2) > $(UNIT_OUT)/$(1)/files.f
endef

unit-combiner:
	$(call unit_files,combiner,$(PROJECT_DIR)/tests/unit/top_combiner_tb.sv)
	cd $(PROJECT_DIR) && timeout $(UNIT_TIMEOUT) $(call sim_four_state,$(UNIT_OUT)/combiner/files.f,top_combiner_tb,,$(UNIT_THREADS)) \
	  > $(UNIT_OUT)/combiner/sim.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)' $(UNIT_OUT)/combiner/sim.log; grep -q '^PASS' $(UNIT_OUT)/combiner/sim.log

# $(call unit_run,NAME,TOP,PLUSARGS): runs the bench listed by unit_files and
# passes only on a line that starts with PASS
define unit_run
	cd $(PROJECT_DIR) && timeout $(UNIT_TIMEOUT) $(call sim_four_state,$(UNIT_OUT)/$(1)/files.f,$(2),,$(UNIT_THREADS)) \
	  $(3) > $(UNIT_OUT)/$(1)/sim.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)' $(UNIT_OUT)/$(1)/sim.log; grep -q '^PASS' $(UNIT_OUT)/$(1)/sim.log
endef

# 16-point engine against the fixed-point model's engine, with random stalls
# and empty frames. FFT16_VECTORS=--guard 1 (or --extra 0) makes the vectors
# with other word lengths, which the RTL must fail.
FFT16_SEED ?= 1
FFT16_VECTORS ?=
unit-fft16:
	$(call unit_files,fft16,$(PROJECT_DIR)/tests/unit/fbank_fft16_tb.sv)
	python3 $(PROJECT_DIR)/tests/unit/fbank_fft16_vectors.py --seed $(FFT16_SEED) $(FFT16_VECTORS) \
	  --out $(UNIT_OUT)/fft16/vectors
	$(call unit_run,fft16,fbank_fft16_tb,+vectors=$(UNIT_OUT)/fft16/vectors)

# Transform side against subbands from the fixed-point model's multiplier and
# engine; the vectors' generator first checks its steps against the model's
# whole analysis. TRANSFORM_VECTORS=--guard 1 makes vectors that must fail.
TRANSFORM_SEED ?= 1
TRANSFORM_VECTORS ?=
unit-transform:
	$(call unit_files,transform,$(PROJECT_DIR)/tests/unit/fbank_transform_tb.sv)
	python3 $(PROJECT_DIR)/tests/unit/fbank_transform_vectors.py --seed $(TRANSFORM_SEED) $(TRANSFORM_VECTORS) \
	  --out $(UNIT_OUT)/transform/vectors
	$(call unit_run,transform,fbank_transform_tb,+vectors=$(UNIT_OUT)/transform/vectors)

# Window side: control, ingest, window and the delay-line memories
unit-window:
	$(call unit_files,window,$(PROJECT_DIR)/tests/unit/fbank_window_tb.sv)
	$(call unit_run,window,fbank_window_tb)

# AHB-Lite register file: sizes, byte lanes, ERROR responses, commits and
# reset values (AHB_REGS_TB can name a patched copy of the test)
AHB_REGS_TB ?= $(PROJECT_DIR)/tests/unit/top_ahb_regs_tb.sv
unit-ahb-regs:
	$(call unit_files,ahb-regs,$(AHB_REGS_TB))
	$(call unit_run,ahb-regs,top_ahb_regs_tb)

# The block-level unit tests, one after another
unit-blocks:
	$(MAKE) --no-print-directory unit-fft16
	$(MAKE) --no-print-directory unit-transform
	$(MAKE) --no-print-directory unit-window
	$(MAKE) --no-print-directory unit-ahb-regs

unit-disable:
	$(call unit_files,disable,$(abspath tb/irx_tb_adc.sv tb/irx_tb_ahb.sv tests/unit/top_disable_tb.sv))
	@cd $(PROJECT_DIR) && status=0; for symbol in $(DISABLE_SYMBOLS); do \
	  log=$(UNIT_OUT)/disable/symbol$$symbol.log; \
	  timeout $(UNIT_TIMEOUT) $(call sim_four_state,$(UNIT_OUT)/disable/files.f,top_disable_tb,,$(UNIT_THREADS)) \
	    +disable_symbol=$$symbol $(UNIT_PLUSARGS) > $$log 2>&1; \
	  grep -E '^(disable|last FIFO|drain|PASS|FAIL|ERROR)|symbols delivered,' $$log; \
	  grep -q '^PASS' $$log || status=1; \
	done; exit $$status

# Sample FIFO with its clear handshake
FIFO_UNIT_SOURCES := rtl/irx_pkg.sv rtl/common/irx_reset_sync.sv rtl/common/irx_sync.sv rtl/common/irx_sync_clear.sv \
                     rtl/top/top_fifo_clear.sv rtl/top/top_sample_fifo.sv tests/unit/top_sample_fifo_tb.sv

.PHONY: unit-fifo
unit-fifo:
	@mkdir -p $(UNIT_OUT)
	@cd $(PROJECT_DIR) && timeout $(UNIT_TIMEOUT) \
	  $(call sim_unit,rtl,$(FIFO_UNIT_SOURCES),top_sample_fifo_tb,$(UNIT_THREADS)) > $(UNIT_OUT)/fifo.log 2>&1 \
	  && grep -q '^PASS' $(UNIT_OUT)/fifo.log \
	  || { tail -4 $(UNIT_OUT)/fifo.log; echo "unit-fifo: FAIL, see $(UNIT_OUT)/fifo.log"; exit 1; }
	@tail -1 $(UNIT_OUT)/fifo.log

# Core reset at every offset across a prototype and a weight commit
.PHONY: unit-bridge-reset
unit-bridge-reset:
	$(call unit_files,bridge-reset,$(PROJECT_DIR)/tb/irx_tb_ahb.sv $(PROJECT_DIR)/tests/unit/top_bridge_reset_tb.sv)
	$(call unit_run,bridge-reset,top_bridge_reset_tb)

# hresetn after the address phase of a prototype or weight commit, followed
# by a second commit and a repeat of the first. Every commit that ends OKAY
# must have been written.
BRIDGE_HRESET_ROUNDS ?= 1000
.PHONY: unit-bridge-hreset
unit-bridge-hreset:
	$(call unit_files,bridge-hreset,$(PROJECT_DIR)/tb/irx_tb_ahb.sv $(PROJECT_DIR)/tests/unit/top_bridge_hreset_tb.sv)
	$(call unit_run,bridge-hreset,top_bridge_hreset_tb,+rounds=$(BRIDGE_HRESET_ROUNDS))

# Timing loop against a model of the loop, with restarts and starts in every
# cycle around an update
.PHONY: unit-timing-loop
unit-timing-loop:
	$(call unit_files,timing-loop,$(PROJECT_DIR)/tests/unit/top_timing_loop_tb.sv)
	$(call unit_run,timing-loop,top_timing_loop_tb)

# FE_CORR readback after an enable, a core reset, an ADC reset and hresetn
.PHONY: unit-fe-corr
unit-fe-corr:
	$(call unit_files,fe-corr,$(abspath tb/irx_tb_adc.sv tb/irx_tb_ahb.sv tests/unit/top_fe_corr_tb.sv))
	$(call unit_run,fe-corr,top_fe_corr_tb)

# Receive disabled around a mark and enabled with no mark, in random rounds:
# RX_ACTIVE must read 0 and no earlier sample may be taken
ENABLE_MARK_ROUNDS ?= 300
.PHONY: unit-enable-mark
unit-enable-mark:
	$(call unit_files,enable-mark,$(abspath tb/irx_tb_ahb.sv tests/unit/top_enable_mark_tb.sv))
	$(call unit_run,enable-mark,top_enable_mark_tb,+rounds=$(ENABLE_MARK_ROUNDS))

# Weight commits while symbols stream at an odd window base with sv_ready
# high, and one stall of sv_ready in a readout
.PHONY: unit-commit
unit-commit:
	$(call unit_files,commit,$(abspath tb/irx_tb_adc.sv tb/irx_tb_ahb.sv tests/unit/top_commit_tb.sv))
	$(call unit_run,commit,top_commit_tb)

# hresetn in an sv_ready stall that holds a weight commit, then a commit of
# another subband and the repeated one, in random rounds
COMMIT_HRESET_ROUNDS ?= 20
.PHONY: unit-commit-hreset
unit-commit-hreset:
	$(call unit_files,commit-hreset,$(abspath tb/irx_tb_adc.sv tb/irx_tb_ahb.sv tests/unit/top_commit_hreset_tb.sv))
	$(call unit_run,commit-hreset,top_commit_hreset_tb,+rounds=$(COMMIT_HRESET_ROUNDS))
