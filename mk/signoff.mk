# Sign-off runs of both levels, for CI and by hand

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff/ci
FBANK_CONFIG := signoff/irx_fbank.toml
TOP_CONFIG := signoff/irx_top.toml
TOP_SYNTH_NETLIST ?= $(TOP_NETLIST)
TOP_EARLY_INPUT ?= $(TOP_SYNTH_NETLIST)
BENCH_CHECKS := lock,design,bench
MUTANT_CHECKS := coverage,mutants

# $(call signoff_run,CONFIG,OUT,ARGUMENTS)
signoff_run = $(SIGNOFF) run $(1) --out $(SIGNOFF_OUT)/$(2) -j $(SIGNOFF_THREADS) $(3)

# $(call check_passed,OUT,CHECK): true when that run passed the check
check_passed = python3 -c 'import json, sys; sys.exit(json.load(open("$(SIGNOFF_OUT)/$(1)/report.json"))["checks"]["$(2)"]["status"] != "pass")'

.PHONY: lock bench mutants early-fbank early-top ci

lock:
	$(SIGNOFF) lock

# $(call both_levels,NAME,ARGUMENTS): the two levels' runs side by side,
# each with its own log; fails if either fails
define both_levels
	@mkdir -p $(SIGNOFF_OUT)
	@$(call signoff_run,$(FBANK_CONFIG),irx_fbank-$(1),$(2)) > $(SIGNOFF_OUT)/irx_fbank-$(1).log 2>&1 & fbank=$$!; \
	 $(call signoff_run,$(TOP_CONFIG),irx_top-$(1),$(2)) > $(SIGNOFF_OUT)/irx_top-$(1).log 2>&1 & top=$$!; \
	 wait $$fbank; fbank_status=$$?; wait $$top; top_status=$$?; \
	 cat $(SIGNOFF_OUT)/irx_fbank-$(1).log $(SIGNOFF_OUT)/irx_top-$(1).log; \
	 test $$fbank_status -eq 0 && test $$top_status -eq 0
endef

bench:
	$(call both_levels,bench,--only $(BENCH_CHECKS))

# Coverage is held from RTL freeze on
mutants:
	$(call both_levels,mutants,--only $(MUTANT_CHECKS))

# Constraints before routing: the partition as placed, and the top as
# synthesized, since CI places only the partition (TOP_EARLY_INPUT can name
# $(TOP_PLACED_DEF) instead)
early-fbank:
	$(call signoff_run,$(FBANK_CONFIG),irx_fbank-early,--early $(FBANK_PLACED_DEF))

early-top:
	$(call signoff_run,$(TOP_CONFIG),irx_top-early,--early $(TOP_EARLY_INPUT))

# Mutants only count once the bench passes on both levels, so until then
# they are reported as not run.
ci: tools-check bench
	if $(call check_passed,irx_fbank-bench,bench) && $(call check_passed,irx_top-bench,bench); then \
	  $(MAKE) --no-print-directory mutants; \
	else \
	  echo "mutants not run: the bench does not pass on both levels yet"; \
	fi
	$(MAKE) --no-print-directory place-fbank
	$(MAKE) --no-print-directory eq-fbank
	$(MAKE) --no-print-directory early-fbank
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory early-top
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory rules-fbank
