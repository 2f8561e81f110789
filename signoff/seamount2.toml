# Sign-off of seamount2, the two-lane derivative of seamount, flat in ASAP7 at 870 MHz
include = ["signoff/seamount2.limits.toml", "signoff/seamount_design.toml"]
design = "designs/seamount2.json"
# about 1.6 times the block's cells: give each tool twice its time
patience = 2

# where make leaves the derivative's synthesized netlist and routed layout
[vars]
synth_dir = "build/seamount2/synth"
flow_dir = "build/seamount2/flow"

[files]
synth = "$synth_dir/seamount.v"
def = "$flow_dir/8_route_hold.def"
gds = "$flow_dir/seamount.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/seamount_func.sdc", "constraints/seamount_sram.sdc"]
vars = { CLK_PERIOD_PS = "1149" }

[[mode]]
name = "shift"
sdc = ["constraints/seamount_shift.sdc", "constraints/seamount_sram.sdc"]

# hold floor at FF in both modes, the 8 ps uncertainty included
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# The workload gives the activity for power at 870 MHz.
[power]
workload = "test=workload +period_ns=1.149"
