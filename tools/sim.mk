# Simulator command lines

SIM_EXE ?= poppy

# Gate-level scan shift: compiled and run at once, from X, with the kit's
# cell models and without their timing
# $(call scan_sim,INCLUDE_DIR,FILE_LIST,TOP,THREADS)
scan_sim = $(SIM_EXE) sim --threads $(4) --build-threads $(4) --seed 1 -nospecify +incdir+$(1) -f $(2) --top $(3)

# Four-state simulation of RTL or netlists from X, with the kit's cell models
# and without their timing
# $(call sim_four_state,FILE_LIST,TOPS,INCLUDE_DIRS,THREADS)
sim_four_state = $(SIM_EXE) sim --threads $(4) --build-threads $(4) -nospecify \
  $(foreach dir,$(3),+incdir+$(dir)) -f $(1) $(foreach top,$(2),--top $(top))

# Unit testbench of RTL sources, compiled and run at once
# $(call sim_unit,INCLUDE_DIR,FILES,TOP,THREADS)
sim_unit = $(SIM_EXE) sim --threads $(4) --build-threads $(4) +incdir+$(1) $(2) --top $(3)
