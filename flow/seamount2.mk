# Settings of the two-lane derivative seamount2, read before tools/tools.mk and flow/flow.mk
# when DESIGN=seamount2. The stage scripts are the block's; only these values differ.

PRICING_LANES = 2
BUILD_DIR = build/seamount2
# pinned, so that runs repeat exactly; every record names it
THREADS = 8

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

# Sign-off reads hold at FF up to 3.5 ps worse than the flow on the scan and shift paths
# (the block's records), and its floor is +10 ps, so the derivative repairs to 14 ps.
FLOW_HOLD_MARGIN = 14

# Core outline fixed at the derivative's RTL freeze: its cells with scan flops (13,201 um2) and
# the macros (8,940 um2) fill 53.0% of it at 1.59:1.
FLOW_CORE = 257.904x162.000
