# Four-state simulation of the top and the idle power ratio, with their
# planted faults

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PDK_ROOT ?= /opt/pdk
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

ifndef sim_four_state
include $(PROJECT_DIR)/tools/sim.mk
endif

OWN_OUT ?= $(PROJECT_DIR)/build/own
OWN_THREADS ?= 4
OWN_FAULTS := $(PROJECT_DIR)/tests/faults

# Sources, as the flow takes them
RTL_PACKAGE ?= rtl/irx_pkg.sv
COMMON_RTL ?= $(sort $(wildcard rtl/common/*.sv))
FBANK_RTL ?= $(RTL_PACKAGE) $(COMMON_RTL) $(sort $(wildcard rtl/fbank/*.sv))
TOP_RTL ?= $(RTL_PACKAGE) $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
OWN_RTL := $(abspath $(sort $(TOP_RTL) $(FBANK_RTL)))

# Synthesized netlists of both levels; a routed pair can be named instead
TOP_NETLIST ?= $(PROJECT_DIR)/build/flow/top/synth/irx_top.v
FBANK_NETLIST ?= $(PROJECT_DIR)/build/flow/fbank/synth/irx_fbank.v
GATE_TOP_NETLIST ?= $(TOP_NETLIST)
GATE_FBANK_NETLIST ?= $(FBANK_NETLIST)
GATE_NETLISTS = $(GATE_FBANK_NETLIST) $(GATE_TOP_NETLIST)

# Kit models of the cells and memories that the RTL and the netlists use
OWN_MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
OWN_MODELS := $(foreach m,$(OWN_MEMORIES),$(SRAM_DIR)/verilog/$(m).v) \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

# $(call file_list,FILE,SOURCES)
define file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# --------------------------------------------------------------------------
# Four-state simulation: no control output of the top is unknown at a clock
# edge of its domain once the domain's reset has been asserted

XSTATE_OUT ?= $(OWN_OUT)/xstate
XSTATE_TIMEOUT ?= 600
XSTATE_BENCH := $(PROJECT_DIR)/tb/xstate_tb.sv
XSTATE_SCRIPT := $(PROJECT_DIR)/scripts/xstate/run_xstate.tcl
XSTATE_FAULT := xstate_no_reset
XSTATE_FAULT_PATTERN := ^XSTATE ERROR .*sv_valid x

# $(call xstate_run,NAME,SOURCES,EXPECT,PATTERN)
define xstate_run
	$(call file_list,$(XSTATE_OUT)/$(1)/files.f,$(2) $(OWN_MODELS) $(XSTATE_BENCH))
	@cd $(PROJECT_DIR) && XSTATE_NAME=$(1) XSTATE_LOG=$(XSTATE_OUT)/$(1)/sim.log \
	  XSTATE_EXPECT=$(3) XSTATE_PATTERN='$(4)' \
	  XSTATE_COMMAND='timeout $(XSTATE_TIMEOUT) $(call sim_four_state,$(XSTATE_OUT)/$(1)/files.f,xstate_tb,,$(OWN_THREADS))' \
	  tclsh $(XSTATE_SCRIPT)
endef

.PHONY: xstate-rtl xstate-synth xstate-faults

xstate-rtl:
	$(call xstate_run,rtl,$(OWN_RTL),pass,)

xstate-synth: $(GATE_NETLISTS)
	$(call xstate_run,synth,$(abspath $(GATE_NETLISTS)),pass,)

# The patch takes the reset off a control register in a copy of the RTL.
xstate-faults:
	@rm -rf $(XSTATE_OUT)/$(XSTATE_FAULT) && mkdir -p $(XSTATE_OUT)/$(XSTATE_FAULT)
	@cp -r $(PROJECT_DIR)/rtl $(XSTATE_OUT)/$(XSTATE_FAULT)/
	@cd $(XSTATE_OUT)/$(XSTATE_FAULT) && patch -s -p1 < $(OWN_FAULTS)/$(XSTATE_FAULT).patch \
	  || { echo "xstate $(XSTATE_FAULT): FAIL, the patch does not apply"; exit 1; }
	$(call xstate_run,$(XSTATE_FAULT),$(patsubst $(PROJECT_DIR)/%,$(XSTATE_OUT)/$(XSTATE_FAULT)/%,$(OWN_RTL)),fail,$(XSTATE_FAULT_PATTERN))

# --------------------------------------------------------------------------
# Idle power: standard-cell power of the testbench's idle run against its
# sustained workload, on a gate-level netlist

POWER_OUT ?= $(OWN_OUT)/power
POWER_TIMEOUT ?= 3600
POWER_STA ?= sta -no_init -exit
POWER_SCRIPTS := $(PROJECT_DIR)/scripts/power
# The specification's limit on idle standard-cell power, in percent of full load
IDLE_POWER_LIMIT_PCT := 15

# Corner of the targets (slow, 1.08 V, 125 C); typ_1p20V_25C is the other choice
POWER_CORNER ?= slow_1p08V_125C
POWER_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(POWER_CORNER).lib \
             $(foreach m,$(OWN_MEMORIES),$(SRAM_DIR)/lib/$(m)_$(POWER_CORNER).lib)
POWER_SDC ?= $(PROJECT_DIR)/constraints/irx_top.ports.sdc $(PROJECT_DIR)/constraints/irx_top.func.sdc
# Parasitics as pairs of instance path (- for the top) and SPEF file; with
# none, the netlist is taken as synthesized, before its clock tree
POWER_SPEF ?=
POWER_CLOCK_GATE_CELLS ?= sg13g2_slgcp_1 sg13g2_lgcp_1
POWER_IDEAL_TRANSITION_NS ?= 0.15

# The testbench and its scope
BENCH_TOP ?= irx_tb
BENCH_FILES ?= tb/irx_tb_adc.sv tb/irx_tb_ahb.sv tb/irx_tb.sv
BENCH_INCLUDE ?= tb
BENCH_SCOPE ?= irx_tb/dut
# A window in ns (from to) for a run whose bench prints none; empty: the bench's
POWER_WINDOW_idle ?=
POWER_WINDOW_workload ?=

# $(call power_activity,OUT,NETLISTS,RUN)
define power_activity
	$(call file_list,$(1)/files.f,$(abspath $(2)) $(OWN_MODELS) $(abspath $(BENCH_FILES)))
	$(call file_list,$(1)/window.f,$(abspath $(2)) $(OWN_MODELS) $(abspath $(BENCH_FILES)) \
	  $(POWER_SCRIPTS)/activity_window.sv)
	@cd $(PROJECT_DIR) && POWER_RUN=$(3) POWER_OUT=$(1) POWER_WINDOW='$(POWER_WINDOW_$(3))' \
	  POWER_SIM_RUN='timeout $(POWER_TIMEOUT) $(call sim_four_state,$(1)/files.f,$(BENCH_TOP),$(BENCH_INCLUDE),$(OWN_THREADS))' \
	  POWER_SIM_DUMP='timeout $(POWER_TIMEOUT) $(call sim_four_state,$(1)/window.f,$(BENCH_TOP) activity_window,$(BENCH_INCLUDE),$(OWN_THREADS))' \
	  POWER_STA='timeout $(POWER_TIMEOUT) $(POWER_STA)' POWER_STA_SCRIPT=$(POWER_SCRIPTS)/report_power.tcl \
	  POWER_LIBS='$(POWER_LIBS)' POWER_NETLISTS='$(abspath $(2))' POWER_TOP=irx_top \
	  POWER_SDC='$(POWER_SDC)' POWER_SPEF='$(POWER_SPEF)' POWER_SCOPE=$(BENCH_SCOPE) \
	  POWER_CLOCK_GATE_CELLS='$(POWER_CLOCK_GATE_CELLS)' POWER_IDEAL_TRANSITION_NS=$(POWER_IDEAL_TRANSITION_NS) \
	  POWER_CORNER=$(POWER_CORNER) \
	  tclsh $(POWER_SCRIPTS)/run_activity.tcl
endef

# $(call power_ratio,WORKLOAD_FIGURES,IDLE_FIGURES,REPORT,EXPECT)
define power_ratio
	@POWER_WORKLOAD=$(1) POWER_IDLE=$(2) POWER_REPORT=$(3) POWER_EXPECT=$(4) \
	  POWER_LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) tclsh $(POWER_SCRIPTS)/idle_ratio.tcl
endef

.PHONY: idle-power idle-power-faults

# A run is measured again when its inputs or settings change.
POWER_SETTINGS = $(POWER_CORNER) $(POWER_SPEF) $(POWER_IDEAL_TRANSITION_NS) $(POWER_CLOCK_GATE_CELLS) \
  $(POWER_WINDOW_idle) $(POWER_WINDOW_workload) $(abspath $(GATE_NETLISTS) $(BENCH_FILES))
POWER_INPUTS = $(GATE_NETLISTS) $(BENCH_FILES) $(wildcard $(addsuffix /*.svh,$(BENCH_INCLUDE))) \
  $(wildcard $(PROJECT_DIR)/tests/cases/workload/*) $(POWER_SDC) \
  $(addprefix $(POWER_SCRIPTS)/,activity_window.sv run_activity.tcl report_power.tcl) \
  $(POWER_OUT)/settings.txt

$(POWER_OUT)/settings.txt: FORCE_POWER
	@mkdir -p $(@D)
	@echo '$(POWER_SETTINGS)' | cmp -s - $@ || echo '$(POWER_SETTINGS)' > $@

.PHONY: FORCE_POWER
FORCE_POWER:

$(POWER_OUT)/%/figures.txt: $(POWER_INPUTS)
	$(call power_activity,$(POWER_OUT)/$*,$(GATE_NETLISTS),$*)

idle-power: $(POWER_OUT)/workload/figures.txt $(POWER_OUT)/idle/figures.txt
	$(call power_ratio,$(POWER_OUT)/workload/figures.txt,$(POWER_OUT)/idle/figures.txt,$(POWER_OUT)/idle_power.rpt,pass)

# The fault holds the root clock gate of clk_core open in a copy of the top's
# netlist; its idle run is set against the workload of the real netlist.
POWER_FAULT := power_gate_open
POWER_FAULT_OUT = $(POWER_OUT)/$(POWER_FAULT)
POWER_FAULT_NETLISTS = $(GATE_FBANK_NETLIST) $(POWER_FAULT_OUT)/irx_top.v

idle-power-faults: $(POWER_OUT)/workload/figures.txt
	@mkdir -p $(POWER_FAULT_OUT)
	@sed -f $(OWN_FAULTS)/$(POWER_FAULT).sed $(GATE_TOP_NETLIST) > $(POWER_FAULT_OUT)/irx_top.v
	@if cmp -s $(GATE_TOP_NETLIST) $(POWER_FAULT_OUT)/irx_top.v; then \
	  echo "idle power $(POWER_FAULT): FAIL, the fault changed nothing in $(GATE_TOP_NETLIST)"; exit 1; fi
	$(call power_activity,$(POWER_FAULT_OUT),$(POWER_FAULT_NETLISTS),idle)
	$(call power_ratio,$(POWER_OUT)/workload/figures.txt,$(POWER_FAULT_OUT)/figures.txt,$(POWER_FAULT_OUT)/idle_power.rpt,fail)

# --------------------------------------------------------------------------
# Runs of the top-level testbench on RTL, each with the checks on signals
# inside the design (tb/irx_tb_probes.sv), which the sign-off's runs leave
# out. make bench-run-NAME runs +test=NAME and fails unless its last verdict
# is BENCH PASS; make bench-runs runs the sign-off's list of runs. NAME can
# also be one scenario of a run, as the idle power measure above uses idle.

BENCH_OUT ?= $(OWN_OUT)/bench
BENCH_THREADS ?= 2
BENCH_TIMEOUT ?= 1800
BENCH_PERIOD_NS ?= 8.333
BENCH_PROBES := tb/irx_tb_probes.sv
BENCH_PLUSARGS ?=
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(PROJECT_DIR)/design.json"))["bench"]["plusargs"]))')

.PHONY: bench-runs review-acquisition

bench-run-%:
	$(call file_list,$(BENCH_OUT)/$*/files.f,$(OWN_RTL) $(OWN_MODELS) $(abspath $(BENCH_FILES) $(BENCH_PROBES)))
	@cd $(PROJECT_DIR) && timeout $(BENCH_TIMEOUT) \
	  $(call sim_four_state,$(BENCH_OUT)/$*/files.f,$(BENCH_TOP) irx_tb_probes,$(BENCH_INCLUDE),$(BENCH_THREADS)) \
	  +define+FUNCTIONAL +test=$* +period_ns=$(BENCH_PERIOD_NS) $(BENCH_PLUSARGS) \
	  > $(BENCH_OUT)/$*/sim.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|run |scenario |first failure|BENCH|FIGURE)|: [0-9]+ errors' $(BENCH_OUT)/$*/sim.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH ' $(BENCH_OUT)/$*/sim.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "bench run $*: FAIL (exit $$status), see $(BENCH_OUT)/$*/sim.log"; exit 1; fi

bench-runs:
	@failed=; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-run-$$run > /dev/null 2>&1 || failed="$$failed $$run"; \
	  echo "bench run $$run: $$(grep '^BENCH ' $(BENCH_OUT)/$$run/sim.log | tail -n 1)"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench runs failed:$$failed"; exit 1; fi

# Three window lanes, which the specification also accepts. The runs take a
# copy of the package with WINDOW_LANES set to 3 and the plan's three-lane
# stall budget, that of an even base, since an odd base has none. The
# workload case slips both ways. A listed miss, kept out of CI.
LANES3_OUT ?= $(OWN_OUT)/lanes3
LANES3_RUNS := workload stall_in stall_out
LANES3_STALL_BUDGET := 13
LANES3_RTL = $(LANES3_OUT)/irx_pkg.sv $(filter-out %/irx_pkg.sv,$(OWN_RTL))

.PHONY: bench-lanes3
bench-lanes3:
	@mkdir -p $(LANES3_OUT)
	@sed 's/WINDOW_LANES = 4;/WINDOW_LANES = 3;/' $(RTL_PACKAGE) > $(LANES3_OUT)/irx_pkg.sv
	@grep -q 'WINDOW_LANES = 3;' $(LANES3_OUT)/irx_pkg.sv \
	  || { echo "bench-lanes3: FAIL, no WINDOW_LANES = 4 in $(RTL_PACKAGE)"; exit 1; }
	@failed=; for run in $(LANES3_RUNS); do \
	  $(MAKE) --no-print-directory bench-run-$$run BENCH_OUT=$(LANES3_OUT) OWN_RTL='$(LANES3_RTL)' \
	    BENCH_PLUSARGS=+stall_budget=$(LANES3_STALL_BUDGET) > $(LANES3_OUT)/$$run.out 2>&1 || failed="$$failed $$run"; \
	  echo "three lanes, $$run: $$(grep '^BENCH ' $(LANES3_OUT)/$$run/sim.log | tail -n 1)"; \
	  grep -E '^FIGURE|^ERROR' $(LANES3_OUT)/$$run/sim.log | head -n 8; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes3: FAIL in$$failed"; exit 1; fi

# Older name of the acquisition run's target
review-acquisition: bench-run-acquisition
