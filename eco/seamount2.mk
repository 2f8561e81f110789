# Timing ECO rounds of the two-lane derivative at 900 MHz (seamount2-eco), included after
# flow/flow.mk when DESIGN=seamount2. The block's rounds in eco/eco.mk keep their own rules.
#
# The first round starts from the derivative's netlist-freeze layout, the routed hold stage whose
# digest flow/seamount2.mk names, and each later one from the round before it. Every round has
# eco/NAME.changes (with its start layout's digest) and eco/NAME.touched, as the block's do.

DUAL_DIR = $(BUILD_DIR)/eco
DUAL_PERIOD_PS = 1111
DUAL_ROUNDS = dual1 dual2

DUAL_STARTS = $(FLOW_ROUTED) $(addprefix $(DUAL_DIR)/,$(addsuffix /eco,$(DUAL_ROUNDS)))
dual_before = $(if $(2),$(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call dual_before,$(1),$(wordlist 2,99,$(2)))))
dual_start = $(word $(words $(call dual_before,$(1),$(DUAL_ROUNDS)) x),$(DUAL_STARTS))

DUAL_LAST = $(DUAL_DIR)/$(lastword $(DUAL_ROUNDS))
DUAL_FINAL_ODB = $(DUAL_LAST)/eco.odb
DUAL_FINAL_DEF = $(DUAL_LAST)/eco.def
DUAL_FINAL_GDS = $(DUAL_LAST)/seamount.gds
DUAL_HANDOFF_DIR = $(BUILD_DIR)/handoff_eco
DUAL_FINAL_NETLIST = $(DUAL_HANDOFF_DIR)/seamount.v

# touched budget over all rounds: 3% of the instance count that signoff/seamount2_eco.toml states
DUAL_MAX_TOUCHED = 2875

# A round may swap flops to SLVT, so every session from the rounds on, the views and their
# read-back included, reads the SLVT flops beside the LVT ones. The frozen stages keep their lists.
DUAL_SEQ_SLVT = $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_$(1)_nldm_220123.lib
DUAL_LIBS_slow = $(firstword $(FLOW_LIBS)) $(call DUAL_SEQ_SLVT,SS) $(wordlist 2,99,$(FLOW_LIBS))
DUAL_LIBS_fast = $(firstword $(FLOW_FAST_LIBS)) $(call DUAL_SEQ_SLVT,FF) $(wordlist 2,99,$(FLOW_FAST_LIBS))
DUAL_LIBS_typical = $(subst _FF_,_TT_,$(DUAL_LIBS_fast))

DUAL_MODES = func shift
DUAL_TIMING = flow/corners.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES) constraints/seamount_common.sdc $(FLOW_RCX_RULES)
# every round is timed at 900 MHz and at the 870 MHz layout's period
DUAL_PERIODS = $(DUAL_PERIOD_PS) $(CLK_PERIOD_PS)
# hold cells by name: the freeze layout's and those that each round adds
DUAL_HOLD_PREFIXES = --prefix hold=freeze $(foreach round,$(DUAL_ROUNDS),--prefix $(round)_hold_=$(round))
# the freeze layout's clock pins, which no round may change
DUAL_CLOCK_PINS = clk=15748,host_clk=152

.PHONY: dual dual-check

# $(call dual_session,SCRIPT,LOG,SETTINGS): one session in the placer
dual_session = $(3) FLOW_SDC=$(FLOW_SDC) FLOW_LIBS="$(DUAL_LIBS_slow)" FLOW_FAST_LIBS="$(DUAL_LIBS_fast)" \
	$(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# $(call dual_timing,DATABASE): the session of a target timing_MODE_CORNER_PERIOD.txt, on the
# SPEF that is its first prerequisite
dual_timing = $(call dual_session,eco/round_timing.tcl,$(@:.txt=.log),FLOW_IN=$(1) \
	FLOW_OUT=$@ ECO_SPEF=$< ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) \
	CLK_PERIOD_PS=$(word 3,$(subst _, ,$*)) SIGNOFF_ROLE=$(word 2,$(subst _, ,$*)) \
	SIGNOFF_CORNER=$(SIGNOFF_CORNER_$(word 2,$(subst _, ,$*))) \
	FLOW_CORNER_LIBS="$(DUAL_LIBS_$(word 2,$(subst _, ,$*)))")

# The first start must be the netlist-freeze layout.
$(DUAL_DIR)/start.sha256: $(FLOW_ROUTED).def
	mkdir -p $(@D)
	sha256sum $< | cut -d' ' -f1 > $@
	test "$$(cat $@)" = "$(FLOW_FROZEN_DIGEST)" || { echo "$< is not the freeze layout $(FLOW_FROZEN_DIGEST) that the rounds start from"; rm $@; exit 1; }

# $(call dual_round,NAME)
define dual_round
$(DUAL_DIR)/$(1)/eco.odb: $(call dual_start,$(1)).odb $(DUAL_DIR)/start.sha256 eco/$(1).changes eco/apply.tcl eco/dual_round.tcl $(DUAL_TIMING)
	mkdir -p $(DUAL_DIR)/$(1)/reports
	$(call dual_session,eco/dual_round.tcl,$(DUAL_DIR)/$(1)/apply.log,CLK_PERIOD_PS=$(DUAL_PERIOD_PS) \
	    ECO_IN=$(call dual_start,$(1)).odb ECO_START_DEF=$(call dual_start,$(1)).def ECO_CHANGES=eco/$(1).changes \
	    ECO_OUT=$$@ ECO_DIR=$(DUAL_DIR)/$(1))
	grep -E '^(changes|no cell|round timing)' $(DUAL_DIR)/$(1)/apply.log
$(DUAL_DIR)/$(1)/eco.def $(DUAL_DIR)/$(1)/eco.spef: $(DUAL_DIR)/$(1)/eco.odb
	test -s $$@

$(DUAL_DIR)/$(1)/seamount.gds: $(DUAL_DIR)/$(1)/eco.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$$< -rd out_file=$$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(FLOW_LEFS)" \
	    -rd gds_files="$(FLOW_GDS_CELLS)" -rd allow_empty="fakeram.*" > $(DUAL_DIR)/$(1)/gds.log 2>&1 \
	    || { tail -20 $(DUAL_DIR)/$(1)/gds.log; exit 1; }

# timing in both modes, setup at SS and hold at FF, on the round's scaled extraction
$(DUAL_DIR)/$(1)/reports/timing_%.txt: $(DUAL_DIR)/$(1)/eco.spef eco/round_timing.tcl flow/corner_session.tcl \
		$(DUAL_TIMING) constraints/seamount_func.sdc constraints/seamount_shift.sdc
	$$(call dual_timing,$(DUAL_DIR)/$(1)/eco.odb)

# clock insertion and skew at SS, TT and FF, the clock pins counted and set beside the freeze's
$(DUAL_DIR)/$(1)/reports/clock_%.txt: $(DUAL_DIR)/$(1)/eco.odb flow/check_clock_tree.tcl flow/corner_session.tcl flow/rc.tcl $(FLOW_RCX_RULES)
	$$(call dual_session,flow/check_clock_tree.tcl,$$(@:.txt=.log),FLOW_IN=$$< FLOW_OUT=$$@ \
	    FLOW_CHECK_CORNER=$$* FLOW_CHECK_WIRES=extracted FLOW_CORNER_LIBS="$$(DUAL_LIBS_$$*)")
$(DUAL_DIR)/$(1)/clock_check.txt: $(foreach corner,$(CLOCK_CHECK_CORNERS),$(DUAL_DIR)/$(1)/reports/clock_$(corner).txt) \
		flow/check_clock_tree.py $(FLOW_DIR)/route_clock_check.txt
	python3 flow/check_clock_tree.py $(CLOCK_CHECK_LIMITS) --pins $(DUAL_CLOCK_PINS) --beside $(FLOW_DIR)/route_clock_check.txt \
	    $$(filter %_slow.txt %_typical.txt %_fast.txt,$$^) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

# SLVT share and utilization, the touched instances against the committed list, the layout
# against its start, and the hold cells by what they delay
$(DUAL_DIR)/$(1)/cells_check.txt: $(DUAL_DIR)/$(1)/eco.def flow/check_cells.py
	python3 flow/check_cells.py $$< $(addprefix --lef ,$(FLOW_LEFS)) --max-slvt-pct 32 > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
$(DUAL_DIR)/$(1)/touched.txt: $(call dual_start,$(1)).def $(DUAL_DIR)/$(1)/eco.def eco/touched.py eco/$(1).touched
	python3 eco/touched.py $$(word 1,$$^) $$(word 2,$$^) --round $(1) --write $$@.new
	diff -I '^#' eco/$(1).touched $$@.new || { echo "round $(1) touched other instances than eco/$(1).touched lists"; exit 1; }
	mv $$@.new $$@
$(DUAL_DIR)/$(1)/compare.txt: $(call dual_start,$(1)).def $(DUAL_DIR)/$(1)/eco.def eco/compare_layouts.py eco/$(1).touched \
		$(wildcard eco/$(1).rerouted)
	python3 eco/compare_layouts.py $$(word 1,$$^) $$(word 2,$$^) --touched eco/$(1).touched \
	    $(addprefix --rerouted ,$(wildcard eco/$(1).rerouted)) > $$@.new \
	    || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
$(DUAL_DIR)/$(1)/hold_cells.txt: $(DUAL_DIR)/$(1)/eco.def flow/hold_cells.py
	python3 flow/hold_cells.py $$< $(addprefix --lef ,$(FLOW_LEFS)) $(DUAL_HOLD_PREFIXES) > $$@

.PHONY: dual-$(1)
dual-$(1): $(DUAL_DIR)/$(1)/seamount.gds $(DUAL_DIR)/$(1)/clock_check.txt $(DUAL_DIR)/$(1)/cells_check.txt \
		$(DUAL_DIR)/$(1)/touched.txt $(DUAL_DIR)/$(1)/compare.txt $(DUAL_DIR)/$(1)/hold_cells.txt \
		$(foreach mode,$(DUAL_MODES),$(foreach corner,slow fast,$(foreach period,$(DUAL_PERIODS),\
		    $(DUAL_DIR)/$(1)/reports/timing_$(mode)_$(corner)_$(period).txt)))
	cat $$(filter %.txt,$$^)
endef
$(foreach round,$(DUAL_ROUNDS),$(eval $(call dual_round,$(round))))

# every round, then the union of them against the touched budget and the sequential cells
dual: $(foreach round,$(DUAL_ROUNDS),dual-$(round)) dual-check
dual-check: $(DUAL_DIR)/union_check.txt
$(DUAL_DIR)/union_check.txt: $(FLOW_ROUTED).def $(DUAL_FINAL_DEF) eco/touched.py
	python3 eco/touched.py $(word 1,$^) $(word 2,$^) --max-touched $(DUAL_MAX_TOUCHED) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# hand-off views of the revision, read back with the SLVT flops too
$(eval $(call handoff_views,eco,$(DUAL_FINAL_ODB),$(DUAL_FINAL_GDS),$(DUAL_PERIOD_PS),$(DUAL_HANDOFF_DIR)))
$(DUAL_HANDOFF_DIR)/%: CORNER_LIBS_slow = $(DUAL_LIBS_slow)
$(DUAL_HANDOFF_DIR)/%: CORNER_LIBS_fast = $(DUAL_LIBS_fast)
$(DUAL_HANDOFF_DIR)/%: CORNER_LIBS_typical = $(DUAL_LIBS_typical)

# Change lists are derived, not rebuilt, each from sign-off's SPEFs of the layout before ECO_NEXT
# (DUAL_SETUP_SPEF at SS, DUAL_HOLD_SPEF at FF, from a sign-off timing run of that layout):
#   make seamount2-dual-next-swap ECO_NEXT=dual1 ...  Vt swaps weighed by the endpoints they serve
#   make seamount2-dual-next-size ECO_NEXT=dual2 ...  sizing and swaps chosen by trial
ECO_NEXT ?= dual1
DUAL_NEXT_START = $(call dual_start,$(ECO_NEXT))
DUAL_NEXT_DIR = $(DUAL_DIR)/plan_$(ECO_NEXT)
DUAL_SETUP_SPEF ?=
DUAL_HOLD_SPEF ?=
DUAL_TARGET ?= 12
DUAL_WINDOW ?= 40
DUAL_PATHS_PER_END ?= 20
DUAL_HOLD_WINDOW ?= 40
DUAL_HOLD_FLOOR ?= 10
DUAL_CREDIT ?= 0.8
DUAL_BUDGET ?= 1500
DUAL_SIZE_MOST ?= 60
DUAL_MOVES ?= 0
DUAL_EXCLUDE ?=
.PHONY: dual-next-swap dual-next-size dual-spefs

dual-spefs:
	test -s "$(DUAL_SETUP_SPEF)" -a -s "$(DUAL_HOLD_SPEF)" || { echo "DUAL_SETUP_SPEF and DUAL_HOLD_SPEF name no sign-off SPEFs"; exit 1; }

dual-next-swap: $(DUAL_NEXT_START).odb eco/grade_dump.tcl eco/choose_speed.py eco/path_classes.py dual-spefs
	mkdir -p $(DUAL_NEXT_DIR)
	$(call dual_session,eco/grade_dump.tcl,$(DUAL_NEXT_DIR)/setup.log,FLOW_IN=$< \
	    FLOW_CORNER_LIBS="$(DUAL_LIBS_slow)" SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS CLK_PERIOD_PS=$(DUAL_PERIOD_PS) \
	    ECO_MODE=func ECO_CHECK=max ECO_WINDOW=$(DUAL_WINDOW) ECO_PATHS_PER_END=$(DUAL_PATHS_PER_END) \
	    ECO_SPEF=$(DUAL_SETUP_SPEF) ECO_OUT=$(DUAL_NEXT_DIR)/setup.dump)
	awk '$$1 == "stage" || $$1 == "launch" {print $$2}' $(DUAL_NEXT_DIR)/setup.dump | sort -u > $(DUAL_NEXT_DIR)/cells.txt
	$(foreach mode,$(DUAL_MODES),$(call dual_session,eco/grade_dump.tcl,$(DUAL_NEXT_DIR)/hold_$(mode).log,FLOW_IN=$< \
	    FLOW_CORNER_LIBS="$(DUAL_LIBS_fast)" SIGNOFF_ROLE=fast SIGNOFF_CORNER=FF CLK_PERIOD_PS=$(DUAL_PERIOD_PS) \
	    ECO_MODE=$(mode) ECO_CHECK=min ECO_WINDOW=$(DUAL_HOLD_WINDOW) ECO_SPEF=$(DUAL_HOLD_SPEF) \
	    ECO_CELLS=$(DUAL_NEXT_DIR)/cells.txt ECO_OUT=$(DUAL_NEXT_DIR)/hold_$(mode).dump);)
	python3 eco/path_classes.py --by-lane $(DUAL_NEXT_DIR)/setup.dump > $(DUAL_NEXT_DIR)/classes.txt
	cat $(DUAL_NEXT_DIR)/classes.txt
	python3 eco/choose_speed.py --setup $(DUAL_NEXT_DIR)/setup.dump \
	    $(addprefix --hold $(DUAL_NEXT_DIR)/hold_,$(addsuffix .dump,$(DUAL_MODES))) \
	    $(addprefix --slow-lib ,$(DUAL_LIBS_slow)) $(addprefix --fast-lib ,$(DUAL_LIBS_fast)) \
	    --target $(DUAL_TARGET) --hold-floor $(DUAL_HOLD_FLOOR) --credit $(DUAL_CREDIT) --budget $(DUAL_BUDGET) \
	    --round $(ECO_NEXT) $(addprefix --touched eco/,$(addsuffix .touched,$(call dual_before,$(ECO_NEXT),$(DUAL_ROUNDS)))) \
	    --start-digest $$(sha256sum $(DUAL_NEXT_START).def | cut -d' ' -f1) --output eco/$(ECO_NEXT).changes

dual-next-size: $(DUAL_NEXT_START).odb eco/size_trial.tcl dual-spefs
	mkdir -p $(DUAL_NEXT_DIR)
	$(call dual_session,eco/size_trial.tcl,$(DUAL_NEXT_DIR)/size_trial.log,ECO_IN=$< ECO_START_DEF=$(DUAL_NEXT_START).def \
	    CLK_PERIOD_PS=$(DUAL_PERIOD_PS) ECO_SETUP_SPEF=$(DUAL_SETUP_SPEF) ECO_HOLD_SPEF=$(DUAL_HOLD_SPEF) \
	    ECO_TARGET=$(DUAL_TARGET) ECO_HOLD_FLOOR=$(DUAL_HOLD_FLOOR) ECO_MOST=$(DUAL_SIZE_MOST) ECO_MOVES=$(DUAL_MOVES) \
	    ECO_EXCLUDE="$(DUAL_EXCLUDE)" ECO_ROUND=$(ECO_NEXT) ECO_OUT=eco/$(ECO_NEXT).changes)
	grep '^trial' $(DUAL_NEXT_DIR)/size_trial.log

# The freeze layout timed as the rounds are, on the flow's scaled extraction, as their baseline:
# make seamount2-dual-start
.PHONY: dual-start
dual-start: $(foreach mode,$(DUAL_MODES),$(foreach corner,slow fast,$(foreach period,$(DUAL_PERIODS),\
		$(DUAL_DIR)/start/reports/timing_$(mode)_$(corner)_$(period).txt)))
	cat $^
$(DUAL_DIR)/start/SS.spef: $(FLOW_ROUTED).odb eco/extract_spef.tcl flow/corner_session.tcl $(FLOW_RCX_RULES)
	mkdir -p $(@D)
	$(call dual_session,eco/extract_spef.tcl,$(@D)/extract.log,FLOW_IN=$< FLOW_OUT=$@ FLOW_CORNER_LIBS="$(DUAL_LIBS_slow)")
$(DUAL_DIR)/start/reports/timing_%.txt: $(DUAL_DIR)/start/SS.spef eco/round_timing.tcl flow/corner_session.tcl \
		$(DUAL_TIMING) constraints/seamount_func.sdc constraints/seamount_shift.sdc
	mkdir -p $(@D)
	$(call dual_timing,$(FLOW_ROUTED).odb)
