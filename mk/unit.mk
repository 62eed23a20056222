# Unit testbenches of the RTL

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifndef sim_unit
include $(PROJECT_DIR)/tools/sim.mk
endif

UNIT_OUT ?= $(PROJECT_DIR)/build/unit
UNIT_THREADS ?= 1
UNIT_TIMEOUT ?= 600

# Sample FIFO with its clear handshake
FIFO_UNIT_SOURCES := rtl/common/irx_reset_sync.sv rtl/common/irx_sync.sv rtl/common/irx_sync_clear.sv \
                     rtl/top/top_fifo_clear.sv rtl/top/top_sample_fifo.sv tests/unit/top_sample_fifo_tb.sv

.PHONY: unit-fifo
unit-fifo:
	@mkdir -p $(UNIT_OUT)
	@cd $(PROJECT_DIR) && timeout $(UNIT_TIMEOUT) \
	  $(call sim_unit,rtl,$(FIFO_UNIT_SOURCES),top_sample_fifo_tb,$(UNIT_THREADS)) > $(UNIT_OUT)/fifo.log 2>&1 \
	  && grep -q '^PASS' $(UNIT_OUT)/fifo.log \
	  || { tail -4 $(UNIT_OUT)/fifo.log; echo "unit-fifo: FAIL, see $(UNIT_OUT)/fifo.log"; exit 1; }
	@tail -1 $(UNIT_OUT)/fifo.log
