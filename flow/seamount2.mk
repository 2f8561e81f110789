# Settings of the two-lane derivative seamount2, read before tools/tools.mk and flow/flow.mk
# when DESIGN=seamount2. The stage scripts are the block's; only these values differ.

PRICING_LANES = 2
BUILD_DIR = build/seamount2
# pinned, so that runs repeat exactly; every record names it
THREADS = 8

# outline from the derivative's own netlist until its RTL freeze
FLOW_CORE =

SIGNOFF_CONFIG = signoff/seamount2.toml

# the SRAM corner model joins the functional constraints in every layout stage
FLOW_SDC = constraints/seamount2_flow.sdc
FLOW_SDC_SOURCES = constraints/seamount_func.sdc constraints/seamount_sram.sdc

# each lane fenced to its half of the die in global placement only
FLOW_LANE_FENCES = $(FLOW_DIR)/lane_fences.tcl
