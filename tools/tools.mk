# Synthesis and layout tools, and how the flow calls them

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr

# The stock layout flow runs on the layout tool in place of OpenROAD.
export OPENROAD_EXE := $(PNR_EXE)

SYNTH_SCRIPT := $(PROJECT_DIR)/tools/synth.tcl

# Settings of the synthesis script
SYNTH_CLOCK_GATE          ?= sg13g2_slgcp_1
SYNTH_CLOCK_GATE_MIN_BITS ?= 4
SYNTH_EFFORT              ?= medium
# 1 keeps every module of the RTL as a module of the netlist
SYNTH_KEEP_HIERARCHY      ?= 0
# The constraints read the sign-off command's SDC procedures.
SYNTH_SDC_DIRS            ?= /opt/signoff

# $(call run_synthesis,TOP,OUT_DIR,RTL,SDC,BLACKBOXES,LOG)
define run_synthesis
	rm -rf $(2) && mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT_DIR='$(abspath $(2))' SYNTH_RTL='$(abspath $(3))' \
	SYNTH_SDC='$(abspath $(4))' SYNTH_BLACKBOXES='$(5)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(NUM_CORES)' \
	SYNTH_INCLUDE_DIRS='$(abspath $(RTL_INCLUDE_DIRS))' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_CLOCK_GATE_MIN_BITS='$(SYNTH_CLOCK_GATE_MIN_BITS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_SDC_DIRS='$(SYNTH_SDC_DIRS)' \
	SYNTH_KEEP_HIERARCHY='$(SYNTH_KEEP_HIERARCHY)' \
	$(SYNTH_EXE) --run-record $(abspath $(2))/run.json $(SYNTH_SCRIPT) > $(6) 2>&1
endef

# Lines that the layout tool prints of itself when it reads a database; a
# script that parses the tool's output passes over these and no others
PNR_OWN_LINES := ^(read .* )?generated-by: laypnr [0-9.]+ source=

# Hooks with the layout tool's own commands
export CLOCK_TRUNK_LAYERS_HOOK := $(PROJECT_DIR)/tools/hooks/trunk_layers.tcl
export ABSTRACT_LEF_HOOK := $(PROJECT_DIR)/tools/hooks/abstract_lef.tcl

# The machine's own tools, which CI cannot install: stop at once if one is missing
MACHINE_TOOLS := signoff $(SYNTH_EXE) $(PNR_EXE) eqcheck poppy verilator openroad klayout
.PHONY: tools-check
tools-check:
	@for tool in $(MACHINE_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "cannot run: $$tool is not installed" >&2; exit 1; }; \
	done

# The synthesis log's line with the layout estimate, shown after each synthesis
SYNTH_ESTIMATE_LINE := FLOW-040
