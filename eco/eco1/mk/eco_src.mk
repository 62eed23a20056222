# Patched sources of ECO 1 and the testbench's runs on them

ECO1_DIR := $(PROJECT_DIR)/eco/eco1
ECO1_OUT := $(PROJECT_DIR)/build/eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_COPIED := rtl tb model tests
ECO1_INPUTS = $(shell cd $(PROJECT_DIR) && find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | sort)

# File lists of the patched copy, in the order of the release's lists
eco1_path = $(addprefix $(ECO1_SRC)/,$(patsubst $(PROJECT_DIR)/%,%,$(1)))
ECO1_TOP_RTL = $(call eco1_path,$(TOP_RTL))
ECO1_FBANK_RTL = $(call eco1_path,$(FBANK_RTL))
ECO1_OWN_RTL = $(abspath $(sort $(ECO1_TOP_RTL) $(ECO1_FBANK_RTL)))
ECO1_BENCH_FILES = $(call eco1_path,$(BENCH_FILES))
ECO1_BENCH_INCLUDE = $(call eco1_path,$(BENCH_INCLUDE))
ECO1_BENCH_PROBES = $(call eco1_path,$(BENCH_PROBES))
ECO1_BENCH_OUT ?= $(PROJECT_DIR)/build/own/eco1-bench

.PHONY: eco1-src eco1-design eco1-bench-runs eco1-unit-ahb-regs eco1-check

$(ECO1_OUT)/src.stamp: FORCE
	$(call content_stamp,$@,$(addprefix $(PROJECT_DIR)/,$(ECO1_INPUTS)) $(ECO1_PATCHES) $(PROJECT_DIR)/mk/eco_src.mk,\
	  $(ECO1_PATCHES))

# Each patch must apply exactly. Patch accepts a hunk that has moved, so
# its report is searched for an offset as well, because the release sources
# are frozen and a moved hunk means they changed under the patch.
$(ECO1_OUT)/src.done: $(ECO1_OUT)/src.stamp
	@test -n "$(ECO1_PATCHES)" || { echo "eco1-src: FAIL, no patch in $(ECO1_DIR)"; exit 1; }
	@rm -rf $(ECO1_SRC) $(ECO1_SRC).new
	@mkdir -p $(ECO1_SRC).new
	@cd $(PROJECT_DIR) && cp -r $(ECO1_COPIED) $(ECO1_SRC).new/
	@rm -rf $(ECO1_SRC).new/model/__pycache__
	@for patch_file in $(ECO1_PATCHES); do \
	  report=$$(patch -d $(ECO1_SRC).new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch_file 2>&1); status=$$?; \
	  echo "$$report" | sed "s|^|$$(basename $$patch_file): |"; \
	  if [ $$status -ne 0 ] || echo "$$report" | grep -qiE 'offset|fuzz'; then \
	    echo "eco1-src: FAIL, $$(basename $$patch_file) does not apply exactly"; exit 1; fi; \
	done
	@mv $(ECO1_SRC).new $(ECO1_SRC)
	@touch $@

eco1-src: $(ECO1_OUT)/src.done

$(ECO1_OUT)/design.json: $(ECO1_OUT)/src.done $(PROJECT_DIR)/design.json $(PROJECT_DIR)/scripts/eco/design_json.py
	python3 $(PROJECT_DIR)/scripts/eco/design_json.py --design $(PROJECT_DIR)/design.json \
	  --root $(PROJECT_DIR) --source $(patsubst $(PROJECT_DIR)/%,%,$(ECO1_SRC)) --out $@

eco1-design: $(ECO1_OUT)/design.json

# The runs of make bench-runs, on the patched RTL and testbench
eco1-bench-runs: $(ECO1_OUT)/src.done
	@$(MAKE) --no-print-directory bench-runs BENCH_OUT=$(ECO1_BENCH_OUT) OWN_RTL='$(ECO1_OWN_RTL)' \
	  BENCH_FILES='$(ECO1_BENCH_FILES)' BENCH_INCLUDE='$(ECO1_BENCH_INCLUDE)' BENCH_PROBES='$(ECO1_BENCH_PROBES)'

# The register file's unit test on the patched copy, which expects LOOP's
# new reset value
ECO1_UNIT_OUT ?= $(ECO1_OUT)/unit
eco1-unit-ahb-regs: $(ECO1_OUT)/src.done
	@$(MAKE) --no-print-directory unit-ahb-regs UNIT_OUT=$(ECO1_UNIT_OUT) UNIT_RTL='$(call eco1_path,$(UNIT_RTL))' \
	  AHB_REGS_TB=$(ECO1_SRC)/tests/unit/top_ahb_regs_tb.sv

eco1-check:
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory eco1-bench-runs
	$(MAKE) --no-print-directory eco1-unit-ahb-regs
