# Settings of the two-lane derivative seamount2, read before tools/tools.mk and flow/flow.mk
# when DESIGN=seamount2. The stage scripts are the block's; only these values differ.

PRICING_LANES = 2
BUILD_DIR = build/seamount2
# Pinned against the command line too, so that runs repeat exactly whatever a release command
# gives the block. Six sign-off jobs peaked at 23.8 GB on the second pass.
override THREADS = 8
override SIGNOFF_JOBS = 6

SIGNOFF_CONFIG = signoff/seamount2.toml
README_PICTURE = doc/images/seamount2_routed.png

# the SRAM corner model joins the functional constraints in every layout stage
FLOW_SDC = constraints/seamount2_flow.sdc
FLOW_SDC_SOURCES = constraints/seamount_func.sdc constraints/seamount_sram.sdc

# each lane fenced to its half of the die in global placement only
FLOW_LANE_FENCES = $(FLOW_DIR)/lane_fences.tcl

# The routed timing and the clock check extract with each metal's capacitance scaled to what
# sign-off reads (runs/rc_compare.rst); the kit's rules read M2 and M3 pessimistically.
FLOW_RCX_RULES = $(FLOW_DIR)/rcx_scaled.rules
FLOW_RCX_SCALE = M2=0.860 M3=0.920 M4=0.946 M5=0.923 M6=1.028 M7=1.062

# Hold is repaired to the block's 10 ps on the tree's placement estimates, and once more on the
# routed database, on the scaled extraction that sign-off agrees with. Sign-off's floor is
# +10 ps; 3 ps are kept for the rerouting and fill around the new cells. Before this last stage
# the tree stage aimed at 14 ps, and detailed routing took about 5 ps of it back.
FLOW_ROUTE_HOLD_MARGIN = 13

# The tree is about 9 ps later than the block's, whose insertion the neighbours are balanced
# to: its root buffer gets the largest cell once the tree is balanced.
FLOW_CTS_ROOT_CELL = BUFx24_ASAP7_75t_L

# The block's pins keep their order along each edge (flow/pin_order.py wrote it from the block's
# frozen routed layout), so the chip can swap one for the other.
FLOW_PIN_ORDER = flow/seamount2_pin_order.tcl

# Netlist freeze: the routed layout of the whole sign-off run at commit 7bd20bf (SIGNOFF OPEN only
# on the item-keyed gate-level rows of signoff/pending). Make refuses any other.
FLOW_FROZEN_DIGEST = 8168f1d37b7688e9ca83c2ca0c63401472532cad5f763668c101e1a9f8088cdd

# Core outline fixed at the derivative's RTL freeze: its cells with scan flops (13,201 um2) and
# the macros (8,940 um2) fill 53.0% of it at 1.59:1.
FLOW_CORE = 257.904x162.000
