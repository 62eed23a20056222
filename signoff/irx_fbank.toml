# Filter-bank partition sign-off

include = "signoff/irx_fbank.limits.toml"
design = "designs/irx_fbank.json"

# The layout to judge; -D layout=... names an earlier one, such as the placed DEF
[vars]
layout = "build/flow/fbank/final.def"

[files]
synth = "build/flow/fbank/synth/irx_fbank.v"
def = "$layout"
gds = "build/flow/fbank/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/irx_fbank.ports.sdc", "constraints/irx_fbank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irx_fbank.ports.sdc", "constraints/irx_fbank.shift.sdc"]

# Port budgets
# Every partition port meets a register of the top on clk_core, across up to
# 2 mm of the top band, so each level keeps about half of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's weight memory, for the bench, which tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The die of the outline in flow/outline.mk, under the specification's
# ceiling. The bound is written by scripts/outline_goal.tcl (make
# outline-goals).
[[goal]]
figure = "die_area_um2"
max = 1784209
