# Area by unit: hierarchical synthesis, and the layout's cells by kind

AREA_OUT ?= $(PROJECT_DIR)/build/area
PYTHON_EXE ?= /opt/eda/bin/python3

# Hierarchical synthesis of both levels, from this checkout's sources. It is
# measured only: the flow keeps taking the flat netlist of synth-fbank and
# synth-top.
AREA_FBANK_HIER := $(AREA_OUT)/fbank/hier/irx_fbank.v
AREA_TOP_HIER := $(AREA_OUT)/top/hier/irx_top.v

.PHONY: synth-units synth-units-fbank synth-units-top
synth-units: synth-units-fbank synth-units-top
synth-units-fbank: $(AREA_FBANK_HIER)
synth-units-top: $(AREA_TOP_HIER)

$(AREA_FBANK_HIER): MEMORIES = $(FBANK_MEMORIES)
$(AREA_FBANK_HIER): SYNTH_KEEP_HIERARCHY = 1
$(AREA_FBANK_HIER): $(FBANK)/synth.stamp
	$(call run_synthesis,irx_fbank,$(AREA_OUT)/fbank/hier,$(FBANK_RTL),$(FBANK_SDC),,$(AREA_OUT)/fbank/hier.log)

$(AREA_TOP_HIER): MEMORIES = $(TOP_MEMORIES)
$(AREA_TOP_HIER): SYNTH_KEEP_HIERARCHY = 1
$(AREA_TOP_HIER): $(TOP)/synth.stamp
	$(call run_synthesis,irx_top,$(AREA_OUT)/top/hier,$(TOP_RTL) $(filter-out $(TOP_RTL),$(FBANK_RTL)),$(TOP_SDC),irx_fbank,$(AREA_OUT)/top/hier.log)

# Breakdown of one level's layout stages against its two syntheses:
#   make area-breakdown LEVEL=fbank|top [AREA_FROM=BUILD_FOLDER]
# AREA_FROM is a build folder of this project (the one that holds flow/),
# by default this checkout's own. The hierarchical synthesis always comes
# from this checkout's sources, so they must be those of the layouts.
LEVEL ?= fbank
AREA_FROM ?= $(PROJECT_DIR)/build
AREA_STAGES ?= 3_place 4_cts 5_route 6_final
AREA_THREADS ?= 4
AREA_TIMEOUT ?= 600
# Synchronizers and the clock gate wrapper count in the unit that holds them.
AREA_FOLD ?= irx_sync* irx_reset_sync irx_clock_gate
AREA_KIT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
AREA_LIBERTY := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

AREA_DESIGN_fbank := irx_fbank
AREA_DESIGN_top := irx_top
AREA_MEMORIES_fbank := $(FBANK_MEMORIES)
AREA_MEMORIES_top := $(TOP_MEMORIES)
AREA_PARTITIONS_top := irx_fbank
AREA_DESIGN = $(AREA_DESIGN_$(LEVEL))
AREA_LEVEL_OUT = $(AREA_OUT)/$(LEVEL)
AREA_RESULTS = $(AREA_FROM)/flow/$(LEVEL)/orfs/results/ihp-sg13g2/$(AREA_DESIGN)/base
AREA_LEFS = $(AREA_KIT_LEFS) $(foreach m,$(AREA_MEMORIES_$(LEVEL)),$(SRAM_DIR)/lef/$(m).lef) \
            $(wildcard $(if $(AREA_PARTITIONS_$(LEVEL)),$(AREA_FROM)/flow/fbank/views/irx_fbank.lef))

.PHONY: area-breakdown
area-breakdown: synth-units-$(LEVEL)
	@test -n "$(AREA_DESIGN)" || { echo "area breakdown: LEVEL must be fbank or top"; exit 1; }
	@mkdir -p $(AREA_LEVEL_OUT)/stages
	@for stage in $(AREA_STAGES); do \
	  AREA_LAYOUT=$(AREA_RESULTS)/$$stage.odb \
	    timeout $(AREA_TIMEOUT) $(PNR_EXE) -no_splash -no_init -threads $(AREA_THREADS) \
	    -exit $(PROJECT_DIR)/scripts/area/layout_cells.tcl > $(AREA_LEVEL_OUT)/stages/$$stage.txt 2>&1 \
	  || { echo "area breakdown: FAIL, the query of $$stage ended with $$? (see $(AREA_LEVEL_OUT)/stages/$$stage.txt)"; \
	       exit 1; }; \
	done
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/area/breakdown.py --top $(AREA_DESIGN) \
	  --lef $(AREA_LEFS) --liberty $(AREA_LIBERTY) \
	  --memories $(AREA_MEMORIES_$(LEVEL)) --partitions $(AREA_PARTITIONS_$(LEVEL)) \
	  --fold $(foreach f,$(AREA_FOLD),'$(f)') \
	  --hier $(AREA_OUT)/$(LEVEL)/hier/$(AREA_DESIGN).v \
	  --flat $(AREA_FROM)/flow/$(LEVEL)/synth/$(AREA_DESIGN).v \
	  $(foreach s,$(AREA_STAGES),--stage $(s)=$(AREA_LEVEL_OUT)/stages/$(s).txt) \
	  --tool-lines '$(PNR_OWN_LINES)' --out $(AREA_LEVEL_OUT)/breakdown

# Block placed standard-cell area of the routed layouts against the release's
# own goal (plan, Area plan), with the job's 20% bound reported beside it
AREA_GOAL_UM2 ?= 2635000
AREA_BOUND_UM2 ?= 2329000
AREA_BASELINE_UM2 ?= 2911278

.PHONY: block-area block-area-bad
block-area:
	$(MAKE) --no-print-directory area-breakdown LEVEL=fbank AREA_STAGES=6_final
	$(MAKE) --no-print-directory area-breakdown LEVEL=top AREA_STAGES=6_final
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/area/block_area.py \
	  --partition $(AREA_OUT)/fbank/breakdown.json --top $(AREA_OUT)/top/breakdown.json \
	  --goal $(AREA_GOAL_UM2) --bound $(AREA_BOUND_UM2) --baseline $(AREA_BASELINE_UM2) \
	  | tee $(AREA_OUT)/block_area.txt

# The same check must fail with a goal below the layouts' area.
block-area-bad:
	@if $(PYTHON_EXE) $(PROJECT_DIR)/scripts/area/block_area.py \
	  --partition $(AREA_OUT)/fbank/breakdown.json --top $(AREA_OUT)/top/breakdown.json \
	  --goal 2329000 --bound $(AREA_BOUND_UM2) --baseline $(AREA_BASELINE_UM2); then \
	  echo "block area bad input: FAIL, the check passed a goal of 2,329,000 um2"; exit 1; \
	else echo "block area bad input: PASS, the check failed as it must"; fi

# Two releases' routed standard cells side by side, by unit and by what the
# flow added, as RST tables in $(AREA_OUT)/compare-LEVEL.rst:
#   make area-compare AREA_BEFORE=BUILD_FOLDER
# AREA_BEFORE is a build folder in which make area-breakdown measured the
# earlier release (release 1.1: a checkout of 178bc70, make layout, then
# make area-breakdown for both levels); this checkout's own breakdowns are
# the later one.
AREA_BEFORE ?=
# Column names of the two releases
AREA_NAMES ?= 'Release 1.1' 'Release 2.0'
.PHONY: area-compare
area-compare:
	@test -n "$(AREA_BEFORE)" || { echo "area compare: AREA_BEFORE must name the earlier release's build folder"; exit 1; }
	$(foreach level,fbank top,\
	  $(PYTHON_EXE) $(PROJECT_DIR)/scripts/area/compare.py $(level) \
	    $(AREA_BEFORE)/area/$(level)/breakdown.json $(AREA_OUT)/$(level)/breakdown.json \
	    --names $(AREA_NAMES) > $(AREA_OUT)/compare-$(level).rst &&) true
	@echo "area compare: tables in $(AREA_OUT)/compare-fbank.rst and compare-top.rst"
