# Timing ECO rounds of the 900 MHz revision on the routed base layout, included after flow/flow.mk

ECO_DIR ?= build/eco
ECO_PERIOD_PS = 1111
# committed rounds, each with eco/roundN.changes and eco/roundN.touched
ECO_ROUNDS = 1
ECO_LAST = $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))
ECO_FINAL_ODB = $(ECO_LAST)/eco.odb
ECO_FINAL_DEF = $(ECO_LAST)/eco.def
ECO_FINAL_GDS = $(ECO_LAST)/seamount.gds
# hand-off views of the last round, and its routed netlist without taps and fill
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_FINAL_NETLIST = $(ECO_HANDOFF_DIR)/seamount.v
# touched budget: 3% of the base's 60,085 instances
ECO_MAX_TOUCHED = 1802
# chooser settings for the next round, in the flow's timing (see runs/eco_start.rst)
ECO_SETUP_TARGET ?= 5
ECO_HOLD_FLOOR ?= 15
ECO_SETUP_WINDOW ?= 15

ECO_CORNERS = slow fast
ECO_MODES = func shift
ECO_TIMING = flow/corners.tcl flow/rc.tcl $(FLOW_SDC) constraints/seamount_common.sdc

.PHONY: eco eco-check eco-next

# the start of round N: the base layout for round 1, else round N-1
eco_start = $(if $(filter 1,$(1)),$(FLOW_DIR)/7_route,$(ECO_DIR)/round$(word $(1),0 1 2 3 4 5 6 7 8)/eco)

# $(call eco_session,SCRIPT,LOG,SETTINGS): one session in the placer at the 900 MHz period
eco_session = $(3) CLK_PERIOD_PS=$(ECO_PERIOD_PS) FLOW_SDC=$(FLOW_SDC) \
	$(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# The base layout must be the one that the rounds were derived from.
$(ECO_DIR)/base.sha256: $(FLOW_DIR)/7_route.def eco/base.sha256
	mkdir -p $(@D)
	sha256sum $< | cut -d' ' -f1 > $@
	cmp -s $@ eco/base.sha256 || { echo "base layout $< differs from the one the ECO rounds start from"; rm $@; exit 1; }

define eco_round
$(ECO_DIR)/round$(1)/eco.odb: $(call eco_start,$(1)).odb $(ECO_DIR)/base.sha256 eco/round$(1).changes \
		eco/apply.tcl $(ECO_TIMING)
	mkdir -p $(ECO_DIR)/round$(1)/reports
	$(call eco_session,eco/apply.tcl,$(ECO_DIR)/round$(1)/apply.log,ECO_IN=$(call eco_start,$(1)).odb \
	    ECO_START_DEF=$(call eco_start,$(1)).def ECO_CHANGES=eco/round$(1).changes ECO_OUT=$$@ \
	    ECO_DIR=$(ECO_DIR)/round$(1))
	grep -E '^(changes|no cell|round timing)' $(ECO_DIR)/round$(1)/apply.log
$(ECO_DIR)/round$(1)/eco.def $(ECO_DIR)/round$(1)/eco.spef: $(ECO_DIR)/round$(1)/eco.odb
	test -s $$@

$(ECO_DIR)/round$(1)/seamount.gds: $(ECO_DIR)/round$(1)/eco.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$$< -rd out_file=$$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(FLOW_LEFS)" \
	    -rd gds_files="$(FLOW_GDS_CELLS)" -rd allow_empty="fakeram.*" > $(ECO_DIR)/round$(1)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/round$(1)/gds.log; exit 1; }

# timing in both modes at SS and FF on the round's extracted wires, one session each
$(ECO_DIR)/round$(1)/reports/timing_%.txt: $(ECO_DIR)/round$(1)/eco.spef eco/round_timing.tcl flow/corner_session.tcl \
		$(ECO_TIMING) constraints/seamount_func.sdc constraints/seamount_shift.sdc
	$$(call eco_session,eco/round_timing.tcl,$$(@:.txt=.log),FLOW_IN=$(ECO_DIR)/round$(1)/eco.odb \
	    FLOW_OUT=$$@ ECO_SPEF=$$< ECO_MODE=$$(word 1,$$(subst _, ,$$*)) ECO_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    FLOW_CORNER_LIBS="$$(CORNER_LIBS_$$(word 2,$$(subst _, ,$$*)))")

# clock insertion and skew at SS, TT and FF on extracted wires
$(ECO_DIR)/round$(1)/reports/clock_%.txt: $(ECO_DIR)/round$(1)/eco.odb flow/check_clock_tree.tcl flow/corner_session.tcl flow/rc.tcl
	$$(call eco_session,flow/check_clock_tree.tcl,$$(@:.txt=.log),FLOW_IN=$$< FLOW_OUT=$$@ \
	    FLOW_CHECK_CORNER=$$* FLOW_CHECK_WIRES=extracted FLOW_CORNER_LIBS="$$(CORNER_LIBS_$$*)")
$(ECO_DIR)/round$(1)/clock_check.txt: $(foreach corner,$(CLOCK_CHECK_CORNERS),$(ECO_DIR)/round$(1)/reports/clock_$(corner).txt) flow/check_clock_tree.py
	python3 flow/check_clock_tree.py $(CLOCK_CHECK_LIMITS) $$(filter %.txt,$$^) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

# SLVT share and utilization, and the instances touched against the committed list
$(ECO_DIR)/round$(1)/cells_check.txt: $(ECO_DIR)/round$(1)/eco.def flow/check_cells.py
	python3 flow/check_cells.py $$< $(addprefix --lef ,$(FLOW_LEFS)) --max-slvt-pct 32 > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
$(ECO_DIR)/round$(1)/touched.txt: $(call eco_start,$(1)).def $(ECO_DIR)/round$(1)/eco.def eco/touched.py eco/round$(1).touched
	python3 eco/touched.py $$(word 1,$$^) $$(word 2,$$^) --round $(1) --write $$@.new
	diff -I '^#' eco/round$(1).touched $$@.new || { echo "round $(1) touched other instances than eco/round$(1).touched lists"; exit 1; }
	mv $$@.new $$@

.PHONY: eco-round$(1)
eco-round$(1): $(ECO_DIR)/round$(1)/seamount.gds $(ECO_DIR)/round$(1)/clock_check.txt $(ECO_DIR)/round$(1)/cells_check.txt \
		$(ECO_DIR)/round$(1)/touched.txt \
		$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/round$(1)/reports/timing_$(mode)_$(corner).txt))
	cat $$(filter %.txt,$$^)
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

eco: $(foreach round,$(ECO_ROUNDS),eco-round$(round)) eco-check

# the union of the rounds against the touched budget, and the sequential cells against the base's
eco-check: $(ECO_DIR)/eco_check.txt
$(ECO_DIR)/eco_check.txt: $(FLOW_DIR)/7_route.def $(ECO_FINAL_DEF) eco/touched.py
	python3 eco/touched.py $(word 1,$^) $(word 2,$^) --max-touched $(ECO_MAX_TOUCHED) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The next round's change list, chosen from the timing of the last built round (or the base):
# make eco-next ECO_NEXT=2 writes eco/round2.changes.
ECO_NEXT ?= 1
ECO_NEXT_START = $(call eco_start,$(ECO_NEXT))
ECO_NEXT_DIR = $(ECO_DIR)/plan$(ECO_NEXT)
eco-next: $(ECO_NEXT_START).odb
	mkdir -p $(ECO_NEXT_DIR)
	$(call eco_session,eco/timing_dump.tcl,$(ECO_NEXT_DIR)/func.log,ECO_IN=$< ECO_DUMP_MODE=func ECO_SPEF= \
	    ECO_SETUP_WINDOW=$(ECO_SETUP_WINDOW) ECO_CELLS= ECO_OUT=$(ECO_NEXT_DIR)/func.dump)
	awk '$$1 == "stage" {print $$2}' $(ECO_NEXT_DIR)/func.dump | sort -u > $(ECO_NEXT_DIR)/cells.txt
	$(call eco_session,eco/timing_dump.tcl,$(ECO_NEXT_DIR)/shift.log,ECO_IN=$< ECO_DUMP_MODE=shift ECO_SPEF= \
	    ECO_SETUP_WINDOW=$(ECO_SETUP_WINDOW) ECO_CELLS=$(ECO_NEXT_DIR)/cells.txt ECO_OUT=$(ECO_NEXT_DIR)/shift.dump)
	python3 eco/choose.py $(ECO_NEXT_DIR)/func.dump $(ECO_NEXT_DIR)/shift.dump \
	    $(addprefix --slow-lib ,$(CORNER_LIBS_slow)) $(addprefix --fast-lib ,$(CORNER_LIBS_fast)) \
	    --setup-target $(ECO_SETUP_TARGET) --hold-floor $(ECO_HOLD_FLOOR) --round $(ECO_NEXT) \
	    --start-digest $$(sha256sum $(ECO_NEXT_START).def | cut -d' ' -f1) --output eco/round$(ECO_NEXT).changes

# hand-off views of the 900 MHz revision, beside the base's
$(eval $(call handoff_views,eco,$(ECO_FINAL_ODB),$(ECO_FINAL_GDS),$(ECO_PERIOD_PS),$(ECO_HANDOFF_DIR)))
handoff: handoff-eco
