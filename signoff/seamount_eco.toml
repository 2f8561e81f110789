# Sign-off of seamount, flat in ASAP7: the 900 MHz revision, made by timing ECO rounds on the
# routed base layout (eco/), the shared rounds first, held to the same limits as the base
include = ["signoff/seamount.limits.toml", "signoff/seamount_design.toml"]
design = "design.json"
name = "seamount-eco"

# where make leaves the synthesized netlist, the base layout and the last ECO round
[vars]
synth_dir = "build/synth"
flow_dir = "build/flow"
eco_def = "build/eco/round1/eco.def"
eco_gds = "build/eco/round1/seamount.gds"

[files]
synth = "$synth_dir/seamount.v"
def = "$eco_def"
gds = "$eco_gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/seamount_func.sdc", "constraints/seamount_sram.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/seamount_shift.sdc", "constraints/seamount_sram.sdc"]

# what the rounds may not change
[frozen]
start = "$flow_dir/7_route.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "after netlist freeze the logic function, clock tree, ports, pins and outline stay as signed off at 870 MHz; the rounds only resize, swap Vt, add or remove buffers and move cells"

# 900 MHz
[[goal]]
figure = "period_ns"
max = 1.111

# share of the base's 60,085 instances that the rounds touched
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 60085"
max = 3.0

# hold floor at FF in both modes, the 8 ps uncertainty included
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# The workload gives the activity for power at the revision's own period.
[power]
workload = "test=workload +period_ns=1.111"
