# Tool commands and their common options, included by the root Makefile

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
# lane count: 1 for the block, 2 for the derivative seamount2; every tool below reads it
PRICING_LANES ?= 1
export PLATFORM_DIR PRICING_LANES

# slow-corner libraries: LVT flops and clock gates, LVT and SLVT logic, then the SRAMs
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib

# synthesis: gatesyn
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS ?= $(THREADS)
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
# $(call synth_run,OUT_DIR): the log keeps everything, and the summary of cells and slack is shown
synth_run = SYNTH_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES=rtl/files.f PRICING_LANES=$(PRICING_LANES) \
	SYNTH_SDC=constraints/seamount_func.sdc CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
	grep -h -E 'ERROR|Warning|FLOW-04[0-2]' $(1)/synth.log | head -40

# place and route: laypnr, which takes OpenROAD's command line and Tcl
PNR = laypnr
PNR_FLAGS = -no_init -no_splash -exit -threads $(THREADS)
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null)

# simulation: poppy
SIM = poppy
SIM_FLAGS = --threads $(THREADS)
SIM_VERSION = $(shell $(SIM) --version 2>/dev/null)

# equivalence: eqcheck against a reference that gatesyn writes from the RTL
EQUIV = eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_SCRIPTS = tools/eqcheck.sh tools/drop_outputs.py
# $(call equiv_run,NETLIST,STAGES_DIR,WORK_DIR)
equiv_run = EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) PRICING_LANES=$(PRICING_LANES) \
	bash tools/eqcheck.sh $(1) $(2) $(3)

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	    echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done
