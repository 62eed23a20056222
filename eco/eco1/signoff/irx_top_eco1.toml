# Inner receiver top-level sign-off after ECO 1 (LOOP resets to 0x0602)

include = ["signoff/irx_top.limits.toml", "signoff/irx_top.common.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/irx_top.v"
def = "build/flow/top_eco1/final.def"
gds = "build/flow/top_eco1/final.gds"

# The ECO starts from the routed top of release 1.0. The twenty flops keep
# their cells and places and store the other polarity, with inverters in free
# sites beside them, so the ports, pins, outline, clock tree and every start
# cell's place stay.
[frozen]
start = "build/flow/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets of the planned change (make eco1-plan on the start database)
# Eight inverters at D, where a changed flop's data comes from logic, and
# sixteen at Q, where its output feeds logic
[[goal]]
figure = "cells_added"
max = 24

# No cell is removed or takes another master
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Every start cell keeps its place
[[goal]]
figure = "cells_moved"
max = 0

# The 8 data nets and 16 output nets whose pins change, the 3 repair buffer
# nets that hand a scan input back to the flop, and the 24 nets of the new
# inverters
[[goal]]
figure = "nets_rerouted"
max = 51

# ECO 1 changed the reset value of these twenty flops, the LOOP register's
# two gain fields and the registers that carry them into the timing loop.
# Each keeps its cell, place and name and now stores the other polarity,
# with an inverter at its data and at its output, so the layout's flop holds
# the complement of the RTL register. make eq-eco1 proves the ECO layout
# equal to the patched RTL, these registers included.
[[retimed]]
registers = [
  "u_regs.ki_shift[2]", "u_regs.ki_shift[3]",
  "u_regs.kp_shift[1]", "u_regs.kp_shift[2]",
  "u_tloop.u_gain_sync.sync_stage1[1]", "u_tloop.u_gain_sync.sync_stage1[2]",
  "u_tloop.u_gain_sync.sync_stage1[7]", "u_tloop.u_gain_sync.sync_stage1[8]",
  "u_tloop.u_gain_sync.sync_stage2[1]", "u_tloop.u_gain_sync.sync_stage2[2]",
  "u_tloop.u_gain_sync.sync_stage2[7]", "u_tloop.u_gain_sync.sync_stage2[8]",
  "u_tloop.gains_previous[1]", "u_tloop.gains_previous[2]",
  "u_tloop.gains_previous[7]", "u_tloop.gains_previous[8]",
  "u_tloop.ki_shift[2]", "u_tloop.ki_shift[3]",
  "u_tloop.kp_shift[1]", "u_tloop.kp_shift[2]",
]
reason = "ECO 1 inverts the stored polarity of these twenty flops to change their reset values (LOOP resets to 0x0000_0602); make eq-eco1 proves the ECO layout against the patched RTL"
