# Sign-off of seamount, flat in ASAP7: the 870 MHz base revision
include = ["signoff/seamount.limits.toml", "signoff/seamount_design.toml"]

# where make leaves the synthesized netlist and the layout
[vars]
synth_dir = "build/synth"
flow_dir = "build/flow"

[files]
synth = "$synth_dir/seamount.v"
def = "$flow_dir/7_route.def"
gds = "$flow_dir/seamount.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/seamount_func.sdc"]
vars = { CLK_PERIOD_PS = "1149" }

[[mode]]
name = "shift"
sdc = ["constraints/seamount_shift.sdc"]
