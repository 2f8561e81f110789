# Layout stages from the floorplan through routing and the GDS, included after tools/tools.mk

FLOW_NETLIST ?= $(SYNTH_OUT)/seamount.v
FLOW_DIR ?= $(BUILD_DIR)/flow
FLOW_SDC ?= constraints/seamount_func.sdc
FLOW_UTILIZATION ?= 0.53
FLOW_ASPECT ?= 1.6
# Core outline fixed at RTL freeze: the frozen netlist's cells with scan flops (8,470 um2) and
# macros (8,940 um2) fill 53.0% of it at 1.62:1. Empty, the outline follows each netlist.
FLOW_CORE ?= 230.364x142.560
# pin order of each group kept from another layout, where a settings file names one
FLOW_PIN_ORDER ?=
FLOW_PLACE_DENSITY ?= 0.70
FLOW_SEED ?= 1
FLOW_CTS_MAX_SKEW ?= 50
FLOW_CTS_ROOT_CELL ?=
FLOW_HOLD_MARGIN ?= 10
FLOW_GR_ADJUST_M2 ?= 0.5
FLOW_GR_ADJUST_M3 ?= 0.3
FLOW_GR_ADJUST_UPPER ?= 0.2
# extraction rules of the routed timing and the clock check
FLOW_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
FLOW_LIBS = $(SLOW_LIBS)
FLOW_FAST_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
	$(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib.gz))))) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib
FLOW_CORNERS = flow/corners.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES) constraints/seamount_common.sdc
FLOW_COMMON = flow/setup.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES) constraints/seamount_common.sdc

# names for the root Makefile
FLOW_CI_TARGET = flow-ci
FLOW_CI_NETLIST = $(FLOW_DIR)/3_scan_stitch.v
FLOW_CI_DEF = $(FLOW_DIR)/3_scan_stitch.def
FLOW_CHECK_TARGET = flow-check
FLOW_SIGNOFF_INPUTS = $(FLOW_ROUTED).def $(FLOW_DIR)/seamount.gds $(if $(FLOW_FROZEN_DIGEST),$(FLOW_DIR)/routed.sha256)
FLOW_BUILD_DIRS = $(FLOW_DIR)

# The routed layout that sign-off, the views, the picture and the own checks read. Where a
# settings file gives a hold margin for it, hold is repaired once more on the routed database.
FLOW_ROUTE_HOLD_MARGIN ?=
FLOW_ROUTED = $(FLOW_DIR)/$(if $(FLOW_ROUTE_HOLD_MARGIN),8_route_hold,7_route)

export FLOW_LEFS FLOW_LIBS FLOW_FAST_LIBS FLOW_SDC FLOW_PIN_ORDER FLOW_PLACE_DENSITY FLOW_SEED CLK_PERIOD_PS FLOW_LANE_FENCES \
	FLOW_CTS_MAX_SKEW FLOW_CTS_ROOT_CELL FLOW_HOLD_MARGIN FLOW_ROUTE_HOLD_MARGIN FLOW_GR_ADJUST_M2 FLOW_GR_ADJUST_M3 FLOW_GR_ADJUST_UPPER FLOW_RCX_RULES

# $(call flow_stage,SCRIPT,INPUT,OUTPUT[,SETTINGS]): one stage in the placer, its log beside the database
flow_stage = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && \
	$(4) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_PLAN=$(FLOW_DIR)/floorplan_plan.tcl \
	$(PNR) $(PNR_FLAGS) $(1) > $(FLOW_DIR)/logs/$(notdir $(basename $(3))).log 2>&1 \
	|| { tail -30 $(FLOW_DIR)/logs/$(notdir $(basename $(3))).log; exit 1; }

# $(call picture_stage,SCRIPT,DEF,OUTPUT): a picture drawn by OpenROAD, its log beside the stages' logs
picture_stage = mkdir -p $(FLOW_DIR)/logs && FLOW_IN=$(2) FLOW_OUT=$(3) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit -threads $(THREADS) $(1) > $(FLOW_DIR)/logs/$(notdir $(basename $(3)))_picture.log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/logs/$(notdir $(basename $(3)))_picture.log; exit 1; }

.PHONY: flow floorplan place flow-ci flow-check flow-picture flow-densities flow-paths flow-lanes clock-tree clock-tree-check groute route gds

flow: $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.png $(FLOW_DIR)/region_density.txt $(FLOW_DIR)/placed_check.txt
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/placed.def

# stage settings, hashed so that a changed value reruns its stage
$(FLOW_DIR)/floorplan.settings: FORCE
	@$(call content_stamp,flow/floorplan.py flow/lefdef.py,$(FLOW_UTILIZATION) $(FLOW_ASPECT) $(FLOW_CORE) $(FLOW_PIN_ORDER) $(FLOW_LEFS))
$(FLOW_DIR)/place.settings: FORCE
	@$(call content_stamp,flow/global_place.tcl $(FLOW_COMMON),$(FLOW_PLACE_DENSITY) $(FLOW_SEED) $(FLOW_LIBS) $(CLK_PERIOD_PS))

# floorplan
$(FLOW_DIR)/floorplan_plan.tcl: $(FLOW_NETLIST) $(FLOW_DIR)/floorplan.settings
	python3 flow/floorplan.py $(FLOW_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	    --utilization $(FLOW_UTILIZATION) --aspect $(FLOW_ASPECT) $(if $(FLOW_CORE),--core $(FLOW_CORE)) \
	    --tcl $@ --json $(FLOW_DIR)/floorplan_plan.json | tee $(FLOW_DIR)/floorplan_plan.txt

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan_plan.tcl flow/floorplan.tcl flow/power_grid.tcl \
		flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_PIN_ORDER)
	$(call flow_stage,flow/floorplan.tcl,,$@)

# lane fences for global placement, where a settings file asks for them (the derivative's)
FLOW_LANE_FENCES ?=
FLOW_LANE_FENCE_ARGS ?=
$(FLOW_DIR)/lane_fences.tcl: $(FLOW_NETLIST) $(FLOW_DIR)/floorplan_plan.tcl flow/lane_fences.py flow/lane_map.py flow/floorplan.py flow/lefdef.py
	python3 flow/lane_fences.py $(FLOW_NETLIST) --plan $(FLOW_DIR)/floorplan_plan.json $(addprefix --lef ,$(FLOW_LEFS)) \
	    $(FLOW_LANE_FENCE_ARGS) --tcl $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# global placement, then the scan chains by location
$(FLOW_DIR)/2_global_place.odb: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/place.settings $(FLOW_LANE_FENCES) flow/lane_fences.tcl
	$(call flow_stage,flow/global_place.tcl,$<,$@)

$(FLOW_DIR)/3_scan_stitch.odb: $(FLOW_DIR)/2_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call flow_stage,flow/scan_stitch.tcl,$<,$@)
$(FLOW_DIR)/3_scan_stitch.v $(FLOW_DIR)/3_scan_stitch.def: $(FLOW_DIR)/3_scan_stitch.odb

# repair and detailed placement
$(FLOW_DIR)/4_detail_place.odb: $(FLOW_DIR)/3_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call flow_stage,flow/detail_place.tcl,$<,$@)

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/4_detail_place.odb flow/write_def.tcl
	$(call flow_stage,flow/write_def.tcl,$<,$@)

# picture of the placed design, drawn by OpenROAD from the DEF
flow-picture: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	$(call picture_stage,flow/picture.tcl,$<,$@)
	test -s $@

$(FLOW_DIR)/routed.png: $(FLOW_ROUTED).def flow/picture.tcl
	$(call picture_stage,flow/picture.tcl,$<,$@)
	test -s $@

# worst setup paths of the placed design, with the span of their cells
flow-paths: $(FLOW_DIR)/reports/placed_paths.txt
$(FLOW_DIR)/reports/placed_paths.txt: $(FLOW_DIR)/4_detail_place.odb flow/worst_paths.tcl $(FLOW_COMMON)
	$(call flow_stage,flow/worst_paths.tcl,$<,$@)
	head -45 $@

# where each lane's cells landed after the first placement, logic counted with its register
flow-lanes: $(FLOW_DIR)/lane_map.txt
$(FLOW_DIR)/lane_map.txt: $(FLOW_DIR)/3_scan_stitch.def $(FLOW_DIR)/floorplan_plan.tcl flow/lane_map.py flow/lefdef.py
	python3 flow/lane_map.py $< --netlist $(FLOW_DIR)/3_scan_stitch.v --plan $(FLOW_DIR)/floorplan_plan.json \
	    $(addprefix --lef ,$(FLOW_LEFS)) | tee $@

# region densities after the first placement
flow-densities: $(FLOW_DIR)/region_density.txt
$(FLOW_DIR)/region_density.txt: $(FLOW_DIR)/3_scan_stitch.def $(FLOW_DIR)/floorplan_plan.tcl flow/region_density.py flow/lefdef.py
	python3 flow/region_density.py $< --plan $(FLOW_DIR)/floorplan_plan.json $(addprefix --lef ,$(FLOW_LEFS)) | tee $@

# CI: through global placement and the scan chains, failing on any open constraint,
# an illegal macro or an unjoined supply
FLOW_MODES = func shift
flow-ci: $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/ci_checks_$(mode).txt)

$(FLOW_DIR)/ci_checks_%.txt: $(FLOW_DIR)/3_scan_stitch.odb flow/ci_checks.tcl $(FLOW_COMMON) constraints/seamount_%.sdc
	rm -f $@
	$(call flow_stage,flow/ci_checks.tcl,$<,$@,FLOW_CHECK_SDC=constraints/seamount_$*.sdc)
	cat $@

# floorplan and scan targets of the placed design
FLOW_CHECK = python3 flow/check_floorplan.py --plan $(FLOW_DIR)/floorplan_plan.json \
	$(addprefix --lef ,$(FLOW_LEFS)) --settings flow/setup.tcl --netlist $(FLOW_NETLIST)

flow-check: $(FLOW_DIR)/placed_check.txt

$(FLOW_DIR)/placed_check.txt: $(FLOW_DIR)/placed.def $(FLOW_DIR)/floorplan_plan.tcl flow/check_floorplan.py flow/lefdef.py
	$(FLOW_CHECK) $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# clock trees and timing repair at both corners
clock-tree: $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/clock_tree_check.txt
$(FLOW_DIR)/cts.settings: FORCE
	@$(call content_stamp,flow/clock_tree.tcl flow/scan_reorder.tcl $(FLOW_CORNERS),$(FLOW_CTS_MAX_SKEW) $(FLOW_CTS_ROOT_CELL) $(FLOW_HOLD_MARGIN) $(FLOW_LIBS) $(FLOW_FAST_LIBS) $(CLK_PERIOD_PS))
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_detail_place.odb $(FLOW_DIR)/cts.settings
	$(call flow_stage,flow/clock_tree.tcl,$<,$@)

# libraries of each corner, for the sessions that time one corner alone
CORNER_LIBS_slow = $(FLOW_LIBS)
CORNER_LIBS_fast = $(FLOW_FAST_LIBS)
CORNER_LIBS_typical = $(subst _FF_,_TT_,$(FLOW_FAST_LIBS))

# insertion and skew of each clock at every sink, one session a corner, after the tree on
# placement estimates, after global routing on its wires and after detailed routing on extracted wires
CLOCK_CHECK_CORNERS = slow typical fast
CLOCK_CHECK_LIMITS ?= --max-insertion 350 --max-skew 80
clock-tree-check: $(FLOW_DIR)/clock_tree_check.txt

$(FLOW_DIR)/reports/5_cts_clock_%.txt: $(FLOW_DIR)/5_cts.odb flow/check_clock_tree.tcl flow/corner_session.tcl flow/rc.tcl
	$(call flow_stage,flow/check_clock_tree.tcl,$<,$@,FLOW_CHECK_CORNER=$* FLOW_CHECK_WIRES=placement FLOW_CORNER_LIBS="$(CORNER_LIBS_$*)")
$(FLOW_DIR)/reports/6_groute_clock_%.txt: $(FLOW_DIR)/6_groute.odb flow/check_clock_tree.tcl flow/corner_session.tcl flow/rc.tcl
	$(call flow_stage,flow/check_clock_tree.tcl,$<,$@,FLOW_CHECK_CORNER=$* FLOW_CHECK_WIRES=global_routes FLOW_CORNER_LIBS="$(CORNER_LIBS_$*)")

$(FLOW_DIR)/clock_tree_check.txt: $(foreach corner,$(CLOCK_CHECK_CORNERS),$(FLOW_DIR)/reports/5_cts_clock_$(corner).txt) flow/check_clock_tree.py
	python3 flow/check_clock_tree.py $(CLOCK_CHECK_LIMITS) $(filter %.txt,$^) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@
$(FLOW_DIR)/reports/$(notdir $(FLOW_ROUTED))_clock_%.txt: $(FLOW_ROUTED).odb flow/check_clock_tree.tcl flow/corner_session.tcl flow/rc.tcl $(FLOW_RCX_RULES)
	$(call flow_stage,flow/check_clock_tree.tcl,$<,$@,FLOW_CHECK_CORNER=$* FLOW_CHECK_WIRES=extracted FLOW_CORNER_LIBS="$(CORNER_LIBS_$*)")

$(FLOW_DIR)/groute_clock_check.txt: $(foreach corner,$(CLOCK_CHECK_CORNERS),$(FLOW_DIR)/reports/6_groute_clock_$(corner).txt) flow/check_clock_tree.py
	python3 flow/check_clock_tree.py $(CLOCK_CHECK_LIMITS) $(filter %.txt,$^) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# global routing, with timing on its wires
groute: $(FLOW_DIR)/6_groute.odb $(FLOW_DIR)/groute_clock_check.txt $(FLOW_DIR)/groute_congestion.png
$(FLOW_DIR)/groute.settings: FORCE
	@$(call content_stamp,flow/global_route.tcl flow/timing_report.tcl $(FLOW_CORNERS),$(FLOW_GR_ADJUST_M2) $(FLOW_GR_ADJUST_M3) $(FLOW_GR_ADJUST_UPPER) $(CLK_PERIOD_PS))
$(FLOW_DIR)/6_groute.odb: $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/groute.settings
	$(call flow_stage,flow/global_route.tcl,$<,$@)

$(FLOW_DIR)/route_clock_check.txt: $(foreach corner,$(CLOCK_CHECK_CORNERS),$(FLOW_DIR)/reports/$(notdir $(FLOW_ROUTED))_clock_$(corner).txt) flow/check_clock_tree.py
	python3 flow/check_clock_tree.py $(CLOCK_CHECK_LIMITS) $(filter %.txt,$^) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# detailed routing and fill
route: $(FLOW_ROUTED).odb $(FLOW_DIR)/route_clock_check.txt $(FLOW_DIR)/routed.png
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_groute.odb flow/detail_route.tcl flow/timing_report.tcl $(FLOW_CORNERS) $(FLOW_RCX_RULES)
	$(call flow_stage,flow/detail_route.tcl,$<,$@)
$(FLOW_DIR)/7_route.def: $(FLOW_DIR)/7_route.odb
	test -s $@

# Once a settings file names the digest of the frozen routed layout, any other layout is refused
# before sign-off and the GDS read it.
FLOW_FROZEN_DIGEST ?=
$(FLOW_DIR)/routed.sha256: $(FLOW_ROUTED).def
	sha256sum $< | cut -d' ' -f1 > $@
	test "$$(cat $@)" = "$(FLOW_FROZEN_DIGEST)" || { echo "$< is not the frozen layout $(FLOW_FROZEN_DIGEST)"; rm $@; exit 1; }

# hold repair on the routed database, the derivative's only
$(FLOW_DIR)/route_hold.settings: FORCE
	@$(call content_stamp,flow/route_hold.tcl flow/timing_report.tcl $(FLOW_CORNERS),$(FLOW_ROUTE_HOLD_MARGIN) $(FLOW_RCX_RULES) $(CLK_PERIOD_PS))
$(FLOW_DIR)/8_route_hold.odb: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/route_hold.settings $(FLOW_RCX_RULES)
	$(call flow_stage,flow/route_hold.tcl,$<,$@)
$(FLOW_DIR)/8_route_hold.def: $(FLOW_DIR)/8_route_hold.odb
	test -s $@

# extraction rules with each metal's capacitance scaled, where a settings file gives the factors
FLOW_RCX_SCALE ?=
$(FLOW_DIR)/rcx_scaled.rules: $(PLATFORM_DIR)/rcx_patterns.rules flow/rc_rules.py flow/rc_compare.py
	mkdir -p $(@D)
	python3 flow/rc_rules.py $< --scale $(FLOW_RCX_SCALE) -o $@

# routing demand after global routing, drawn by OpenROAD from the DEF
$(FLOW_DIR)/groute_congestion.png: $(FLOW_DIR)/6_groute.odb flow/congestion_picture.tcl
	$(call picture_stage,flow/congestion_picture.tcl,$(FLOW_DIR)/6_groute.def,$@)
	test -s $@

# GDS merge in KLayout; the SRAM views ship no layout and stay empty
FLOW_GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
gds: $(FLOW_DIR)/seamount.gds
$(FLOW_DIR)/seamount.gds: $(FLOW_ROUTED).odb flow/gds_merge.py $(if $(FLOW_FROZEN_DIGEST),$(FLOW_DIR)/routed.sha256)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FLOW_ROUTED).def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(FLOW_LEFS)" \
	    -rd gds_files="$(FLOW_GDS_CELLS)" -rd allow_empty="fakeram.*" > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	cat $(FLOW_DIR)/logs/gds.log

# hand-off views of both revisions and their read-back check
include flow/handoff.mk
