# Sign-off of seamount2-eco: the two-lane derivative at 900 MHz, made by timing ECO rounds on its
# routed netlist-freeze layout (eco/seamount2.mk), held to the derivative's limits
include = ["signoff/seamount2.limits.toml", "signoff/seamount_design.toml"]
design = "designs/seamount2.json"
name = "seamount2-eco"
# about 1.6 times the block's cells: give each tool twice its time
patience = 2

# where make leaves the derivative's synthesized netlist, its freeze layout and the last round
[vars]
synth_dir = "build/seamount2/synth"
flow_dir = "build/seamount2/flow"
eco_def = "build/seamount2/eco/dual2/eco.def"
eco_gds = "build/seamount2/eco/dual2/seamount.gds"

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
start = "$flow_dir/8_route_hold.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "after netlist freeze the logic function, clock tree, ports, pins and their order and the outline stay as signed off at 870 MHz; the rounds only resize, swap Vt, add or remove buffers and move cells"

# 900 MHz
[[goal]]
figure = "period_ns"
max = 1.111

# Share of the freeze layout's 95,849 instances (standard cells, taps and macros, fill left
# out) that the rounds touched. The rounds' own limit in eco/seamount2.mk is the same 3%, 2,875.
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 95849"
max = 3.0

# hold floor at FF in both modes, the 8 ps uncertainty included
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# The workload gives the activity for power at the revision's own period.
[power]
workload = "test=workload +period_ns=1.111"
