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

# Each level's runs may take their own thread count.
FBANK_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)
TOP_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)

# $(call signoff_run,CONFIG,OUT,ARGUMENTS[,THREADS])
signoff_run = $(SIGNOFF) run $(1) --out $(SIGNOFF_OUT)/$(2) -j $(if $(4),$(4),$(SIGNOFF_THREADS)) $(3)

# $(call check_passed,OUT,CHECK): true when that run passed the check
check_passed = python3 -c 'import json, sys; sys.exit(json.load(open("$(SIGNOFF_OUT)/$(1)/report.json"))["checks"]["$(2)"]["status"] != "pass")'

.PHONY: lock bench mutants early-fbank early-top ci

lock:
	$(SIGNOFF) lock

# $(call both_levels,NAME,ARGUMENTS): the two levels' runs side by side,
# each with its own log; fails if either fails
define both_levels
	@mkdir -p $(SIGNOFF_OUT)
	@$(call signoff_run,$(FBANK_CONFIG),irx_fbank-$(1),$(2),$(FBANK_SIGNOFF_THREADS)) > $(SIGNOFF_OUT)/irx_fbank-$(1).log 2>&1 & fbank=$$!; \
	 $(call signoff_run,$(TOP_CONFIG),irx_top-$(1),$(2),$(TOP_SIGNOFF_THREADS)) > $(SIGNOFF_OUT)/irx_top-$(1).log 2>&1 & top=$$!; \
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

# Die-area goals of the outline that flow/outline.mk sets
.PHONY: outline-goals
outline-goals:
	tclsh $(PROJECT_DIR)/scripts/outline_goal.tcl $(PROJECT_DIR)/$(FBANK_CONFIG) '$(call flow_setting,fbank,DIE_AREA)'
	tclsh $(PROJECT_DIR)/scripts/outline_goal.tcl $(PROJECT_DIR)/$(TOP_CONFIG) '$(call flow_setting,top,DIE_AREA)'

# Three chains run side by side: the sign-off's bench and then its coverage
# and mutants; the unit tests and model checks, one at a time on one
# thread; and the partition's synthesis, placement and equivalence proof
# with the top's synthesis. In CI on b440a5b the bench had passed on both
# levels 3 minutes in and the layout chain was done, while the tests ran
# for 8 minutes on one thread; so the mutants start as soon as the bench has
# passed, with six threads for the partition and seven for the top (their
# times were 622 s at five and 634 s at eight), beside the tests' one.
.PHONY: ci-tests ci-layout ci-signoff
ci: tools-check
	$(MAKE) --no-print-directory -j 3 ci-signoff ci-tests ci-layout
	$(MAKE) --no-print-directory -j 3 early-fbank early-top check-floorplan
	$(MAKE) --no-print-directory rules-fbank

ci-signoff:
	$(MAKE) --no-print-directory bench SIGNOFF_THREADS=3
	$(MAKE) --no-print-directory mutants FBANK_SIGNOFF_THREADS=6 TOP_SIGNOFF_THREADS=7

ci-tests:
	$(MAKE) --no-print-directory unit-fifo
	$(MAKE) --no-print-directory unit-combiner
	$(MAKE) --no-print-directory unit-disable
	$(MAKE) --no-print-directory unit-bridge-reset
	$(MAKE) --no-print-directory unit-bridge-hreset
	$(MAKE) --no-print-directory unit-timing-loop
	$(MAKE) --no-print-directory unit-fe-corr
	$(MAKE) --no-print-directory unit-enable-mark
	$(MAKE) --no-print-directory unit-commit
	$(MAKE) --no-print-directory unit-commit-hreset
	$(MAKE) --no-print-directory unit-blocks
	$(MAKE) --no-print-directory model-drift
	$(MAKE) --no-print-directory model-drift-bad
	$(MAKE) --no-print-directory model-loss
	$(MAKE) --no-print-directory model-loss-bad
	$(MAKE) --no-print-directory model-reference
	$(MAKE) --no-print-directory bench-runs BENCH_THREADS=1

# The flow's own make must not share the parallel jobs, or it runs its
# stages side by side.
ci-layout:
	$(MAKE) --no-print-directory -j1 place-fbank
	$(MAKE) --no-print-directory -j1 synth-top
	$(MAKE) --no-print-directory eq-fbank EQ_THREADS=4
