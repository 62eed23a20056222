# Flat timing and clock latency across the hierarchy, the two levels' static
# drop together, and their planted faults

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FBANK_MEMORIES ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                  RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_MEMORIES ?= RM_IHPSG13_1P_512x64_c2_bm_bist

# Sign-off runs of the levels, one folder each by its name
LEVEL_RUNS ?= $(PROJECT_DIR)/build/signoff
LEVEL_FLOW ?= $(PROJECT_DIR)/build/flow

# --------------------------------------------------------------------------
# Flat timing

FLAT_STA ?= sta
FLAT_NETLIST_TOOL ?= openroad
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1800
FLAT_REPORT_PATHS ?= 10
# Input ports whose worst paths the report gives apart (not judged)
FLAT_REPORT_FROM ?= scan_en
FLAT_OUT ?= $(PROJECT_DIR)/build/own2/flat
FLAT_SCRIPT := $(PROJECT_DIR)/scripts/flat/flat_timing.tcl
FLAT_FAULTS := $(PROJECT_DIR)/tests/faults/flat_expected.txt

FLAT_TOP := irx_top
FLAT_PARTITION := irx_fbank
FLAT_INSTANCES := u_fbank0 u_fbank1 u_fbank2 u_fbank3
FLAT_PARTITION_CLOCKS := clk_core
FLAT_MODES := func shift
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_SESSIONS ?= $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))
FLAT_CLOCK_SESSIONS ?= $(addprefix func_,$(FLAT_CORNERS))
FLAT_SDC_func := $(addprefix $(PROJECT_DIR)/constraints/irx_top.,ports.sdc func.sdc)
FLAT_SDC_shift := $(addprefix $(PROJECT_DIR)/constraints/irx_top.,ports.sdc shift.sdc)

# The kit's cells, and the memories' nearest corner: they have no view at
# -40 C, so the fast one is at -55 C, as in the flow.
FLAT_KIT_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_MEMORY_CORNER_slow_1p08V_125C := slow_1p08V_125C
FLAT_MEMORY_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
flat_liberty = $(FLAT_KIT_LIB_DIR)/sg13g2_stdcell_$(1).lib \
  $(foreach memory,$(sort $(FBANK_MEMORIES) $(TOP_MEMORIES)),$(SRAM_DIR)/lib/$(memory)_$(FLAT_MEMORY_CORNER_$(1)).lib)

# Netlist and parasitics of a level: sign-off's own where its run has them,
# else the flow's routed layout, whose one extraction serves both corners.
# $(call flat_level,PREFIX,DESIGN,FLOW_LEVEL,LEFS)
FLAT_KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
flat_signoff_files = $(LEVEL_RUNS)/$(1)/layout/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(LEVEL_RUNS)/$(1)/parasitics/$(corner).spef)

define flat_level
ifeq ($$(words $$(wildcard $$(call flat_signoff_files,$(2)))),$$(words $$(call flat_signoff_files,$(2))))
FLAT_$(1)_SOURCE := sign-off run $(LEVEL_RUNS)/$(2)
FLAT_$(1)_NETLIST := $(LEVEL_RUNS)/$(2)/layout/final.v
$$(foreach corner,$(FLAT_CORNERS),$$(eval FLAT_$(1)_SPEF_$$(corner) := $(LEVEL_RUNS)/$(2)/parasitics/$$(corner).spef))
else
FLAT_$(1)_SOURCE := flow layout $(LEVEL_FLOW)/$(3)/final.def with its route.spef at every corner
FLAT_$(1)_NETLIST := $(FLAT_OUT)/netlist/$(2).v
$$(foreach corner,$(FLAT_CORNERS),$$(eval FLAT_$(1)_SPEF_$$(corner) := $(LEVEL_FLOW)/$(3)/route.spef))

# The flow's DEF is no prerequisite, so that make never starts the flow from
# here: the netlist is written again whenever the DEF or the script is newer.
$(FLAT_OUT)/netlist/$(2).v: FORCE
	@mkdir -p $$(dir $$@)
	@def=$(LEVEL_FLOW)/$(3)/final.def; \
	  if [ ! -f $$@ ] || [ $$$$def -nt $$@ ] || [ $(PROJECT_DIR)/scripts/flat/def_netlist.tcl -nt $$@ ]; then \
	    NETLIST_LEFS='$(4)' NETLIST_DEF=$$$$def NETLIST_OUT=$$@ \
	      $(FLAT_NETLIST_TOOL) -exit -no_init -threads $(FLAT_THREADS) \
	      $(PROJECT_DIR)/scripts/flat/def_netlist.tcl > $$@.log 2>&1 \
	    || { grep '^netlist:' $$@.log; echo "flat: FAIL, no netlist from $$$$def (see $$@.log)"; \
	         rm -f $$@; exit 1; }; \
	  fi
endif
endef

$(eval $(call flat_level,PARTITION,irx_fbank,fbank,\
  $(FLAT_KIT_LEFS) $(foreach memory,$(FBANK_MEMORIES),$(SRAM_DIR)/lef/$(memory).lef)))
$(eval $(call flat_level,TOP,irx_top,top,\
  $(FLAT_KIT_LEFS) $(foreach memory,$(TOP_MEMORIES),$(SRAM_DIR)/lef/$(memory).lef) \
  $(LEVEL_FLOW)/fbank/views/irx_fbank.lef))

# $(call flat_session,MODE,CORNER): one timing session
define flat_session
# Inputs from outside are prerequisites only while they exist, so that the
# session itself names one that is missing.
$(FLAT_OUT)/$(1)_$(2)/summary.tsv: $(filter $(FLAT_OUT)/%,$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)) \
    $(wildcard $(filter-out $(FLAT_OUT)/%,$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)) \
    $(FLAT_TOP_SPEF_$(2)) $(FLAT_PARTITION_SPEF_$(2))) $(FLAT_SDC_$(1)) $(FLAT_SCRIPT)
	@mkdir -p $$(dir $$@)
	@rm -f $$@ $$(dir $$@)clocks.tsv
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY='$(call flat_liberty,$(2))' \
	  FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_INSTANCES='$(FLAT_INSTANCES)' \
	  FLAT_PARTITION_CLOCKS='$(FLAT_PARTITION_CLOCKS)' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) \
	  FLAT_SDC='$(FLAT_SDC_$(1))' FLAT_OUT=$$(dir $$@) FLAT_REPORT_PATHS=$(FLAT_REPORT_PATHS) \
	  FLAT_REPORT_FROM='$(FLAT_REPORT_FROM)' \
	  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_init -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) \
	    > $$(dir $$@)session.log 2>&1; status=$$$$?; \
	  grep '^flat:' $$(dir $$@)session.log; \
	  if [ $$$$status -eq 124 ]; then \
	    echo "flat $(1)/$(2): FAIL, the session did not end within $(FLAT_TIMEOUT) s"; rm -f $$@; exit 1; \
	  elif [ $$$$status -ne 0 ] || [ "$$$$(tail -1 $$@ 2> /dev/null)" != end ] \
	      || [ "$$$$(tail -1 $$(dir $$@)clocks.tsv 2> /dev/null)" != end ]; then \
	    grep -m3 '^Error' $$(dir $$@)session.log; \
	    echo "flat $(1)/$(2): FAIL, the session did not finish (exit $$$$status, see $$(dir $$@)session.log)"; \
	    rm -f $$@; exit 1; \
	  fi
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,$(mode),$(corner)))))

.PHONY: flat-timing flat-clocks flat-faults

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/summary.tsv)
	@FLAT_OUT=$(FLAT_OUT) FLAT_SESSIONS='$(FLAT_SESSIONS)' FLAT_REPORT_FROM='$(FLAT_REPORT_FROM)' \
	  FLAT_ALONE_REPORTS='$(foreach level,$(FLAT_PARTITION) $(FLAT_TOP),$(level)=$(LEVEL_RUNS)/$(level)/report.json)' \
	  FLAT_SOURCES='$(FLAT_TOP) from the $(FLAT_TOP_SOURCE); $(FLAT_PARTITION) from the $(FLAT_PARTITION_SOURCE)' \
	  tclsh $(PROJECT_DIR)/scripts/flat/flat_report.tcl | tee $(FLAT_OUT)/flat_timing.txt

flat-clocks: $(foreach session,$(FLAT_CLOCK_SESSIONS),$(FLAT_OUT)/$(session)/summary.tsv)
	@FLAT_OUT=$(FLAT_OUT) FLAT_CLOCK_SESSIONS='$(FLAT_CLOCK_SESSIONS)' FLAT_INSTANCES='$(FLAT_INSTANCES)' \
	  tclsh $(PROJECT_DIR)/scripts/flat/clock_report.tcl | tee $(FLAT_OUT)/flat_clocks.txt

# Each planted fault is made from the netlist named in its row, and the
# target must fail on it with the expected line. Only the main mode at the
# slow corner is timed.
FLAT_FAULT_OUT ?= $(FLAT_OUT)/faults
FLAT_FAULT_SESSION := func_slow_1p08V_125C

flat-faults: $(filter $(FLAT_OUT)/%,$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST))
	@mkdir -p $(FLAT_FAULT_OUT)
	@passed=0; failed=0; \
	while read -r fault netlist target pattern; do \
	  case "$$fault" in ''|'#'*) continue ;; esac; \
	  out=$(FLAT_FAULT_OUT)/$$fault; \
	  top=$(FLAT_TOP_NETLIST); partition=$(FLAT_PARTITION_NETLIST); \
	  case $$netlist in \
	    top) input=$$top; top=$$out/$$netlist.v ;; \
	    *) input=$$partition; partition=$$out/$$netlist.v ;; \
	  esac; \
	  mkdir -p $$out; \
	  if [ ! -s $$out/$$netlist.v ] || [ $$input -nt $$out/$$netlist.v ]; then \
	    if ! FAULT_INPUT=$$input FAULT_OUTPUT=$$out/$$netlist.v \
	        tclsh $(PROJECT_DIR)/tests/faults/$$fault.tcl < /dev/null > $$out/make.log 2>&1; then \
	      cat $$out/make.log; rm -f $$out/$$netlist.v; \
	      echo "fault $$fault: the faulty netlist was not made, see $$out/make.log"; \
	      failed=$$((failed + 1)); continue; \
	    fi; \
	  fi; \
	  $(MAKE) --no-print-directory $$target FLAT_OUT=$$out FLAT_TOP_NETLIST=$$top \
	    FLAT_PARTITION_NETLIST=$$partition FLAT_SESSIONS=$(FLAT_FAULT_SESSION) \
	    FLAT_CLOCK_SESSIONS=$(FLAT_FAULT_SESSION) < /dev/null > $$out/$$target.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq "$$pattern" $$out/$$target.log; then \
	    echo "fault $$fault: $$target failed with: $$(grep -Em1 "$$pattern" $$out/$$target.log | sed 's/^ *//')"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "fault $$fault: NOT CAUGHT by $$target (exit $$status, no line matching '$$pattern'), see $$out/$$target.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(FLAT_FAULTS); \
	echo "flat faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# --------------------------------------------------------------------------
# Static drop of both levels together

IR_OUT ?= $(PROJECT_DIR)/build/own2/ir
IR_RUNS ?= $(LEVEL_RUNS)
IR_LEVELS := irx_fbank irx_top
IR_RAILS := VDD VSS
IR_GROUND_RAILS := VSS
IR_CASE := $(PROJECT_DIR)/tests/cases/ir_levels
IR_FAULTS := $(PROJECT_DIR)/tests/faults/ir_expected.txt

# The specification's limit for each rail, partition and top together. The
# share of each level is the ir_drop_pct of its limits file.
IR_LIMIT_PCT := 3.0
# Supply of sign-off's power corner, the typical one, for a drop read from
# a voltage file
IR_SUPPLY_V := 1.20

# $(call ir_levels,RUNS): the check on the sign-off runs under RUNS
ir_levels = IR_LEVELS='$(IR_LEVELS)' IR_RUNS=$(1) IR_LIMITS_DIR=$(PROJECT_DIR)/signoff \
  IR_RAILS='$(IR_RAILS)' IR_GROUND_RAILS='$(IR_GROUND_RAILS)' IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
  IR_SUPPLY_V=$(IR_SUPPLY_V) tclsh $(PROJECT_DIR)/scripts/ir/ir_levels.tcl

.PHONY: ir-levels ir-faults

ir-levels:
	@mkdir -p $(IR_OUT)
	@$(call ir_levels,$(IR_RUNS)) | tee $(IR_OUT)/ir_levels.txt

# Feed points of the top's sign-off, one at each end of every TopMetal2
# strap, written into its configuration from the placed top
FEED_DEF ?= $(LEVEL_FLOW)/top/irx_top_placed.def
FEED_CONFIG ?= $(PROJECT_DIR)/signoff/irx_top.common.toml

.PHONY: supply-feeds
supply-feeds:
	@mkdir -p $(IR_OUT)
	@FEED_LEFS='$(call check_lefs,top)' FEED_DEF=$(FEED_DEF) FEED_CONFIG=$(FEED_CONFIG) \
	  FEED_NETS='$(IR_RAILS)' FEED_LAYER=TopMetal2 \
	  openroad -exit -no_init $(PROJECT_DIR)/scripts/ir/supply_feeds.tcl > $(IR_OUT)/supply_feeds.log 2>&1; \
	  status=$$?; grep '^supply feeds:' $(IR_OUT)/supply_feeds.log; \
	  [ $$status -eq 0 ] || { echo "supply feeds: FAIL (exit $$status, see $(IR_OUT)/supply_feeds.log)"; exit 1; }

# The case passes as written, and each fault, made from a copy of it, must
# fail with the expected line.
ir-faults:
	@mkdir -p $(IR_OUT)/faults
	@passed=0; failed=0; \
	while read -r fault pattern; do \
	  case "$$fault" in ''|'#'*) continue ;; esac; \
	  runs=$(IR_OUT)/faults/$$fault; \
	  log=$(IR_OUT)/faults/$$fault.log; \
	  rm -rf $$runs; \
	  if [ "$$fault" = base ]; then \
	    cp -r $(IR_CASE) $$runs; \
	  elif ! FAULT_INPUT=$(IR_CASE) FAULT_OUTPUT=$$runs \
	      tclsh $(PROJECT_DIR)/tests/faults/$$fault.tcl < /dev/null > $$log.make 2>&1; then \
	    cat $$log.make; echo "fault $$fault: the faulty runs were not made"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  $(call ir_levels,$$runs) < /dev/null > $$log 2>&1; status=$$?; \
	  if [ "$$fault" = base ]; then \
	    if [ $$status -eq 0 ] && grep -Eq "$$pattern" $$log; then \
	      echo "base: passed with: $$(grep -Em1 "$$pattern" $$log)"; passed=$$((passed + 1)); \
	    else \
	      echo "base: FAILED (exit $$status), see $$log"; failed=$$((failed + 1)); \
	    fi; \
	  elif [ $$status -ne 0 ] && grep -Eq "$$pattern" $$log; then \
	    echo "fault $$fault: ir-levels failed with: $$(grep -Em1 "$$pattern" $$log | sed 's/^ *//')"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "fault $$fault: NOT CAUGHT (exit $$status, no line matching '$$pattern'), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(IR_FAULTS); \
	echo "ir faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
