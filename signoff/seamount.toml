# Sign-off of seamount, flat in ASAP7: the 870 MHz base revision, the frozen base layout after
# the ECO rounds that both revisions share (eco/)
include = ["signoff/seamount.limits.toml", "signoff/seamount_design.toml"]
design = "design.json"

# where make leaves the synthesized netlist, the frozen base layout and the last shared ECO round
[vars]
synth_dir = "build/synth"
flow_dir = "build/flow"
base_def = "build/eco/shared1/eco.def"
base_gds = "build/eco/shared1/seamount.gds"

[files]
synth = "$synth_dir/seamount.v"
def = "$base_def"
gds = "$base_gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/seamount_func.sdc", "constraints/seamount_sram.sdc"]
vars = { CLK_PERIOD_PS = "1149" }

[[mode]]
name = "shift"
sdc = ["constraints/seamount_shift.sdc", "constraints/seamount_sram.sdc"]

# what the rounds may not change
[frozen]
start = "$flow_dir/7_route.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "after netlist freeze the logic function, clock tree, ports, pins and outline stay as signed off at 870 MHz; the rounds only resize, swap Vt, add or remove buffers and move cells"

# share of the frozen base's 60,085 instances that the rounds touched
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 60085"
max = 3.0

# hold floor at FF in both modes, the 8 ps uncertainty included
[[goal]]
figure = "hold_slack_ns"
min = 0.010
