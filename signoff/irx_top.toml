# Inner receiver top-level sign-off

include = ["signoff/irx_top.limits.toml", "signoff/irx_top.common.toml"]
design = "design.json"

# The layout to judge; -D layout=... names an earlier one, such as the placed DEF
[vars]
layout = "build/flow/top/final.def"

[files]
synth = "build/flow/top/synth/irx_top.v"
def = "$layout"
gds = "build/flow/top/final.gds"

# The die of the outline in flow/outline.mk, under the specification's
# ceiling. The bound is written by scripts/outline_goal.tcl (make
# outline-goals).
[[goal]]
figure = "die_area_um2"
max = 9346759
