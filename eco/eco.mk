# Timing ECO rounds on the routed base layout, included after flow/flow.mk
#
# Shared rounds are derived once on the frozen base layout and make the 870 MHz revision.
# The 900 MHz revision starts from the last of them and adds its own rounds. Every round
# has eco/NAME.changes (what to do, with the start layout's digest) and eco/NAME.touched.

ECO_DIR ?= build/eco
ECO_PERIOD_PS = 1111
ECO_SHARED_ROUNDS = shared1
ECO_OWN_ROUNDS = round1

# The 950 MHz speed grade has a period of its own, so that the frozen stages' CLK_PERIOD_PS
# and stamps stay as they are. Its rounds start from the 900 MHz revision's last one.
GRADE_PERIOD_PS = 1052
GRADE_ROUNDS = speed1 speed2 speed3 speed4 speed5
ECO_ROUNDS = $(ECO_SHARED_ROUNDS) $(ECO_OWN_ROUNDS) $(GRADE_ROUNDS)

# start of each round: the frozen base for the first, else the round before it
ECO_STARTS = $(FLOW_DIR)/7_route $(addprefix $(ECO_DIR)/,$(addsuffix /eco,$(ECO_ROUNDS)))
eco_before = $(if $(2),$(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call eco_before,$(1),$(wordlist 2,99,$(2)))))
eco_start = $(word $(words $(call eco_before,$(1),$(ECO_ROUNDS)) x),$(ECO_STARTS))

# the 870 MHz revision's layout: the last shared round
BASE_FINAL = $(if $(ECO_SHARED_ROUNDS),$(ECO_DIR)/$(lastword $(ECO_SHARED_ROUNDS))/eco,$(FLOW_DIR)/7_route)
BASE_FINAL_ODB = $(BASE_FINAL).odb
BASE_FINAL_DEF = $(BASE_FINAL).def
BASE_FINAL_GDS = $(dir $(BASE_FINAL))seamount.gds
BASE_HANDOFF_DIR = $(ECO_DIR)/handoff_base
BASE_FINAL_NETLIST = $(BASE_HANDOFF_DIR)/seamount.v

# the 900 MHz revision's layout: its last round
ECO_LAST = $(ECO_DIR)/$(lastword $(ECO_SHARED_ROUNDS) $(ECO_OWN_ROUNDS))
ECO_FINAL_ODB = $(ECO_LAST)/eco.odb
ECO_FINAL_DEF = $(ECO_LAST)/eco.def
ECO_FINAL_GDS = $(ECO_LAST)/seamount.gds
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_FINAL_NETLIST = $(ECO_HANDOFF_DIR)/seamount.v

# the 950 MHz revision's layout: the last of all rounds
GRADE_LAST = $(ECO_DIR)/$(lastword $(ECO_ROUNDS))
GRADE_FINAL_ODB = $(GRADE_LAST)/eco.odb
GRADE_FINAL_DEF = $(GRADE_LAST)/eco.def
GRADE_FINAL_GDS = $(GRADE_LAST)/seamount.gds
GRADE_HANDOFF_DIR = $(ECO_DIR)/handoff_950
GRADE_FINAL_NETLIST = $(GRADE_HANDOFF_DIR)/seamount.v

# touched budget of each revision over all its rounds: 3% of the frozen base's 60,085 instances.
# The 950 MHz revision keeps 180 of them unused.
ECO_MAX_TOUCHED = 1802
GRADE_MAX_TOUCHED = 1622

# A round may swap flops to SLVT, so every session from the rounds on, the views included,
# reads the SLVT flops beside the LVT ones. The frozen stages keep their own lists.
ECO_SEQ_SLVT = $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_$(1)_nldm_220123.lib
CORNER_LIBS_slow = $(firstword $(FLOW_LIBS)) $(call ECO_SEQ_SLVT,SS) $(wordlist 2,99,$(FLOW_LIBS))
CORNER_LIBS_fast = $(firstword $(FLOW_FAST_LIBS)) $(call ECO_SEQ_SLVT,FF) $(wordlist 2,99,$(FLOW_FAST_LIBS))
CORNER_LIBS_typical = $(subst _FF_,_TT_,$(CORNER_LIBS_fast))

ECO_CORNERS = slow fast
ECO_MODES = func shift
ECO_TIMING = flow/corners.tcl flow/rc.tcl $(FLOW_SDC) constraints/seamount_common.sdc constraints/seamount_sram.sdc
SIGNOFF_CORNER_slow = SS
SIGNOFF_CORNER_fast = FF
SIGNOFF_CORNER_typical = TT

.PHONY: eco eco-base eco-check eco-check-base eco-next eco-next-hold

# $(call eco_session,SCRIPT,LOG,SETTINGS): one session in the placer
eco_session = $(3) FLOW_SDC=$(FLOW_SDC) FLOW_LIBS="$(CORNER_LIBS_slow)" FLOW_FAST_LIBS="$(CORNER_LIBS_fast)" \
	$(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# The base layout must be the one that the rounds were derived from.
$(ECO_DIR)/base.sha256: $(FLOW_DIR)/7_route.def eco/base.sha256
	mkdir -p $(@D)
	sha256sum $< | cut -d' ' -f1 > $@
	cmp -s $@ eco/base.sha256 || { echo "base layout $< differs from the one the ECO rounds start from"; rm $@; exit 1; }

# $(call eco_round,NAME,PERIODS): a round, timed at each of its periods
define eco_round
$(ECO_DIR)/$(1)/eco.odb: $(call eco_start,$(1)).odb $(ECO_DIR)/base.sha256 eco/$(1).changes eco/apply.tcl $(ECO_TIMING)
	mkdir -p $(ECO_DIR)/$(1)/reports
	$(call eco_session,eco/apply.tcl,$(ECO_DIR)/$(1)/apply.log,CLK_PERIOD_PS=$(lastword $(2)) \
	    ECO_IN=$(call eco_start,$(1)).odb ECO_START_DEF=$(call eco_start,$(1)).def ECO_CHANGES=eco/$(1).changes \
	    ECO_OUT=$$@ ECO_DIR=$(ECO_DIR)/$(1))
	grep -E '^(changes|no cell|round timing)' $(ECO_DIR)/$(1)/apply.log
$(ECO_DIR)/$(1)/eco.def $(ECO_DIR)/$(1)/eco.spef: $(ECO_DIR)/$(1)/eco.odb
	test -s $$@

$(ECO_DIR)/$(1)/seamount.gds: $(ECO_DIR)/$(1)/eco.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$$< -rd out_file=$$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(FLOW_LEFS)" \
	    -rd gds_files="$(FLOW_GDS_CELLS)" -rd allow_empty="fakeram.*" > $(ECO_DIR)/$(1)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/$(1)/gds.log; exit 1; }

# timing in both modes at SS and FF on the round's extracted wires, one session each
$(ECO_DIR)/$(1)/reports/timing_%.txt: $(ECO_DIR)/$(1)/eco.spef eco/round_timing.tcl flow/corner_session.tcl \
		$(ECO_TIMING) constraints/seamount_func.sdc constraints/seamount_shift.sdc
	$$(call eco_session,eco/round_timing.tcl,$$(@:.txt=.log),FLOW_IN=$(ECO_DIR)/$(1)/eco.odb \
	    FLOW_OUT=$$@ ECO_SPEF=$$< ECO_MODE=$$(word 1,$$(subst _, ,$$*)) ECO_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    CLK_PERIOD_PS=$$(word 3,$$(subst _, ,$$*)) SIGNOFF_ROLE=$$(word 2,$$(subst _, ,$$*)) \
	    SIGNOFF_CORNER=$$(SIGNOFF_CORNER_$$(word 2,$$(subst _, ,$$*))) \
	    FLOW_CORNER_LIBS="$$(CORNER_LIBS_$$(word 2,$$(subst _, ,$$*)))")

# clock insertion and skew at SS, TT and FF on extracted wires
$(ECO_DIR)/$(1)/reports/clock_%.txt: $(ECO_DIR)/$(1)/eco.odb flow/check_clock_tree.tcl flow/corner_session.tcl flow/rc.tcl
	$$(call eco_session,flow/check_clock_tree.tcl,$$(@:.txt=.log),FLOW_IN=$$< FLOW_OUT=$$@ \
	    FLOW_CHECK_CORNER=$$* FLOW_CHECK_WIRES=extracted FLOW_CORNER_LIBS="$$(CORNER_LIBS_$$*)")
$(ECO_DIR)/$(1)/clock_check.txt: $(foreach corner,$(CLOCK_CHECK_CORNERS),$(ECO_DIR)/$(1)/reports/clock_$(corner).txt) flow/check_clock_tree.py
	python3 flow/check_clock_tree.py $(CLOCK_CHECK_LIMITS) $$(filter %.txt,$$^) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

# SLVT share and utilization, the instances touched against the committed list, and the
# layout against its start: no locked cell moved, only touched cells' nets rerouted, no clock net changed
$(ECO_DIR)/$(1)/cells_check.txt: $(ECO_DIR)/$(1)/eco.def flow/check_cells.py
	python3 flow/check_cells.py $$< $(addprefix --lef ,$(FLOW_LEFS)) --max-slvt-pct 32 > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
$(ECO_DIR)/$(1)/touched.txt: $(call eco_start,$(1)).def $(ECO_DIR)/$(1)/eco.def eco/touched.py eco/$(1).touched
	python3 eco/touched.py $$(word 1,$$^) $$(word 2,$$^) --round $(1) --write $$@.new
	diff -I '^#' eco/$(1).touched $$@.new || { echo "round $(1) touched other instances than eco/$(1).touched lists"; exit 1; }
	mv $$@.new $$@
# eco/NAME.rerouted lists untouched nets that the router moved beside new wires, read from the DEFs.
$(ECO_DIR)/$(1)/compare.txt: $(call eco_start,$(1)).def $(ECO_DIR)/$(1)/eco.def eco/compare_layouts.py eco/$(1).touched \
		$(wildcard eco/$(1).rerouted)
	python3 eco/compare_layouts.py $$(word 1,$$^) $$(word 2,$$^) --touched eco/$(1).touched \
	    $(addprefix --rerouted ,$(wildcard eco/$(1).rerouted)) > $$@.new \
	    || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

.PHONY: eco-$(1)
eco-$(1): $(ECO_DIR)/$(1)/seamount.gds $(ECO_DIR)/$(1)/clock_check.txt $(ECO_DIR)/$(1)/cells_check.txt \
		$(ECO_DIR)/$(1)/touched.txt $(ECO_DIR)/$(1)/compare.txt \
		$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(foreach period,$(2),\
		    $(ECO_DIR)/$(1)/reports/timing_$(mode)_$(corner)_$(period).txt)))
	cat $$(filter %.txt,$$^)
endef

# Shared rounds are timed at both periods, so that no delay they add costs the 900 MHz revision.
$(foreach round,$(ECO_SHARED_ROUNDS),$(eval $(call eco_round,$(round),$(CLK_PERIOD_PS) $(ECO_PERIOD_PS))))
$(foreach round,$(ECO_OWN_ROUNDS),$(eval $(call eco_round,$(round),$(ECO_PERIOD_PS))))
$(foreach round,$(GRADE_ROUNDS),$(eval $(call eco_round,$(round),$(GRADE_PERIOD_PS))))

.PHONY: eco-950 eco-check-950
eco-base: $(foreach round,$(ECO_SHARED_ROUNDS),eco-$(round)) eco-check-base
eco: eco-base $(foreach round,$(ECO_OWN_ROUNDS),eco-$(round)) eco-check
eco-950: eco $(foreach round,$(GRADE_ROUNDS),eco-$(round)) eco-check-950

# each revision's union of rounds against the touched budget, and its sequential cells against the base's
eco-check-base: $(ECO_DIR)/eco_check_base.txt
eco-check: $(ECO_DIR)/eco_check.txt
eco-check-950: $(ECO_DIR)/eco_check_950.txt
eco_union_check = python3 eco/touched.py $(word 1,$^) $(word 2,$^) --max-touched $(1) > $@.new \
	|| { cat $@.new; rm -f $@.new; exit 1; }; mv $@.new $@; cat $@
$(ECO_DIR)/eco_check_base.txt: $(FLOW_DIR)/7_route.def $(BASE_FINAL_DEF) eco/touched.py
	$(call eco_union_check,$(ECO_MAX_TOUCHED))
$(ECO_DIR)/eco_check.txt: $(FLOW_DIR)/7_route.def $(ECO_FINAL_DEF) eco/touched.py
	$(call eco_union_check,$(ECO_MAX_TOUCHED))
$(ECO_DIR)/eco_check_950.txt: $(FLOW_DIR)/7_route.def $(GRADE_FINAL_DEF) eco/touched.py
	$(call eco_union_check,$(GRADE_MAX_TOUCHED))

# Change lists are derived, not rebuilt: make eco-next ECO_NEXT=round2 writes eco/round2.changes
# with Vt swaps on the worst setup paths, and make eco-next-hold ECO_NEXT=shared2 writes hold
# buffers. Both start from the layout before ECO_NEXT in the round order.
ECO_NEXT ?= round1
ECO_NEXT_START = $(call eco_start,$(ECO_NEXT))
ECO_NEXT_DIR = $(ECO_DIR)/plan_$(ECO_NEXT)
ECO_NEXT_PERIOD ?= $(ECO_PERIOD_PS)
ECO_SETUP_TARGET ?= 5
ECO_HOLD_FLOOR ?= 15
ECO_SETUP_WINDOW ?= 15
eco-next: $(ECO_NEXT_START).odb
	mkdir -p $(ECO_NEXT_DIR)
	$(call eco_session,eco/timing_dump.tcl,$(ECO_NEXT_DIR)/func.log,CLK_PERIOD_PS=$(ECO_NEXT_PERIOD) ECO_IN=$< \
	    ECO_DUMP_MODE=func ECO_SPEF= ECO_SETUP_WINDOW=$(ECO_SETUP_WINDOW) ECO_CELLS= ECO_OUT=$(ECO_NEXT_DIR)/func.dump)
	awk '$$1 == "stage" {print $$2}' $(ECO_NEXT_DIR)/func.dump | sort -u > $(ECO_NEXT_DIR)/cells.txt
	$(call eco_session,eco/timing_dump.tcl,$(ECO_NEXT_DIR)/shift.log,CLK_PERIOD_PS=$(ECO_NEXT_PERIOD) ECO_IN=$< \
	    ECO_DUMP_MODE=shift ECO_SPEF= ECO_SETUP_WINDOW=$(ECO_SETUP_WINDOW) ECO_CELLS=$(ECO_NEXT_DIR)/cells.txt \
	    ECO_OUT=$(ECO_NEXT_DIR)/shift.dump)
	python3 eco/choose.py $(ECO_NEXT_DIR)/func.dump $(ECO_NEXT_DIR)/shift.dump \
	    $(addprefix --slow-lib ,$(CORNER_LIBS_slow)) $(addprefix --fast-lib ,$(CORNER_LIBS_fast)) \
	    --setup-target $(ECO_SETUP_TARGET) --hold-floor $(ECO_HOLD_FLOOR) --round $(ECO_NEXT) \
	    --start-digest $$(sha256sum $(ECO_NEXT_START).def | cut -d' ' -f1) --output eco/$(ECO_NEXT).changes

# Hold is chosen on sign-off's own extraction of the start layout at FF (ECO_HOLD_SPEF, from
# a sign-off run of that layout), and setup on the flow's at SS at both periods.
ECO_HOLD_TARGET ?= 12
ECO_HOLD_SPEF ?=
ECO_HOLD_BUDGET ?= 400
# HB1xp67 at the SRAM inputs' slew and a light load: about 15 ps at FF, 27 ps at SS (28 with OCV)
ECO_HOLD_BUFFER_GAIN = 13
ECO_HOLD_BUFFER_COST = 30
eco-next-hold: $(ECO_NEXT_START).odb
	test -s "$(ECO_HOLD_SPEF)" || { echo "ECO_HOLD_SPEF names no sign-off SPEF at FF of $(ECO_NEXT_START)"; exit 1; }
	mkdir -p $(ECO_NEXT_DIR)
	$(foreach mode,$(ECO_MODES),$(call eco_session,eco/timing_scan.tcl,$(ECO_NEXT_DIR)/hold_$(mode).log,\
	    FLOW_IN=$< FLOW_CORNER_LIBS="$(CORNER_LIBS_fast)" SIGNOFF_ROLE=fast SIGNOFF_CORNER=FF \
	    CLK_PERIOD_PS=$(CLK_PERIOD_PS) ECO_MODE=$(mode) ECO_CHECK=min ECO_SLACK_MAX=15 ECO_SPEF=$(ECO_HOLD_SPEF) \
	    ECO_PINS= ECO_OUT=$(ECO_NEXT_DIR)/hold_$(mode).txt);)
	python3 eco/hold_histogram.py $(addprefix $(ECO_NEXT_DIR)/hold_,$(addsuffix .txt,$(ECO_MODES))) \
	    | tee $(ECO_NEXT_DIR)/histogram.txt
	python3 eco/choose_hold.py $(addprefix --hold $(ECO_NEXT_DIR)/hold_,$(addsuffix .txt,$(ECO_MODES))) \
	    --target $(ECO_HOLD_TARGET) --candidates $(ECO_NEXT_DIR)/candidates.txt
	$(foreach period,$(CLK_PERIOD_PS) $(ECO_PERIOD_PS),$(call eco_session,eco/timing_scan.tcl,$(ECO_NEXT_DIR)/setup_$(period).log,\
	    FLOW_IN=$< FLOW_CORNER_LIBS="$(CORNER_LIBS_slow)" SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS \
	    CLK_PERIOD_PS=$(period) ECO_MODE=func ECO_CHECK=max ECO_SLACK_MAX=0 ECO_SPEF= \
	    ECO_PINS=$(ECO_NEXT_DIR)/candidates.txt ECO_OUT=$(ECO_NEXT_DIR)/setup_$(period).txt);)
	python3 eco/choose_hold.py $(addprefix --hold $(ECO_NEXT_DIR)/hold_,$(addsuffix .txt,$(ECO_MODES))) \
	    $(addprefix --setup $(ECO_NEXT_DIR)/setup_,$(addsuffix .txt,$(CLK_PERIOD_PS) $(ECO_PERIOD_PS))) \
	    --target $(ECO_HOLD_TARGET) --setup-floor 5 --buffer-cost $(ECO_HOLD_BUFFER_COST) \
	    --buffer-gain $(ECO_HOLD_BUFFER_GAIN) --budget $(ECO_HOLD_BUDGET) --round $(ECO_NEXT) \
	    --start-digest $$(sha256sum $(ECO_NEXT_START).def | cut -d' ' -f1) --output eco/$(ECO_NEXT).changes

# hand-off views of both revisions
$(eval $(call handoff_views,base,$(BASE_FINAL_ODB),$(BASE_FINAL_GDS),$(CLK_PERIOD_PS),$(BASE_HANDOFF_DIR)))
$(eval $(call handoff_views,eco,$(ECO_FINAL_ODB),$(ECO_FINAL_GDS),$(ECO_PERIOD_PS),$(ECO_HANDOFF_DIR)))
$(eval $(call handoff_views,950,$(GRADE_FINAL_ODB),$(GRADE_FINAL_GDS),$(GRADE_PERIOD_PS),$(GRADE_HANDOFF_DIR)))
.PHONY: handoff
handoff: handoff-base handoff-eco handoff-950

# SRAM corner factors of constraints/seamount_sram.sdc: the operating point of the SRAM pins on
# the frozen base layout at the typical corner, and the kit's cells read there
.PHONY: sram-factors
sram-factors: build/sram/factors.txt
build/sram/pins.txt: $(FLOW_DIR)/7_route.odb flow/sram_pins.tcl flow/corner_session.tcl
	mkdir -p $(@D)
	$(call eco_session,flow/sram_pins.tcl,build/sram/pins.log,FLOW_IN=$< FLOW_OUT=$@ \
	    FLOW_CORNER_LIBS="$(CORNER_LIBS_typical)")
build/sram/factors.txt: build/sram/pins.txt flow/sram_factors.py
	python3 flow/sram_factors.py --lib-dir $(LIB_DIR) \
	    --clock-slew $$(awk '$$1 == "clock_pin_slew_ps" {print $$2}' $<) \
	    --output-load $$(awk '$$1 == "output_load_ff" {print $$2}' $<) \
	    --input-slew $$(awk '$$1 == "input_pin_slew_ps" {print $$2}' $<) > $@
	cat $@

# Hold at the SRAM inputs of a layout in each mode at SS and FF, on sign-off's own SPEF of
# that corner when SRAM_HOLD_SPEF_DIR names a sign-off run's parasitics folder:
# make sram-hold SRAM_HOLD_LAYOUT=build/eco/shared1/eco SRAM_HOLD_SPEF_DIR=...
SRAM_HOLD_LAYOUT ?= $(BASE_FINAL)
SRAM_HOLD_SPEF_DIR ?=
SRAM_HOLD_PERIOD ?= $(CLK_PERIOD_PS)
SRAM_HOLD_OUT ?= build/sram/hold_$(notdir $(patsubst %/eco,%,$(SRAM_HOLD_LAYOUT)))_$(SRAM_HOLD_PERIOD)
.PHONY: sram-hold
sram-hold: $(SRAM_HOLD_LAYOUT).odb eco/sram_hold.tcl constraints/seamount_sram.sdc
	mkdir -p $(SRAM_HOLD_OUT)
	$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(call eco_session,eco/sram_hold.tcl,\
	    $(SRAM_HOLD_OUT)/$(mode)_$(corner).log,FLOW_IN=$< FLOW_OUT=$(SRAM_HOLD_OUT)/$(mode)_$(corner).txt \
	    FLOW_CORNER_LIBS="$(CORNER_LIBS_$(corner))" SIGNOFF_ROLE=$(corner) SIGNOFF_CORNER=$(SIGNOFF_CORNER_$(corner)) \
	    CLK_PERIOD_PS=$(SRAM_HOLD_PERIOD) ECO_MODE=$(mode) \
	    ECO_SPEF=$(if $(SRAM_HOLD_SPEF_DIR),$(SRAM_HOLD_SPEF_DIR)/$(SIGNOFF_CORNER_$(corner)).spef));))
	cat $(SRAM_HOLD_OUT)/*.txt

# Speed-grade rounds: make eco-grade-next ECO_NEXT=speed1 GRADE_HOLD_SPEF=... writes
# eco/speed1.changes with Vt swaps weighed by the failing endpoints that each cell serves, from
# setup at SS and hold at FF of the layout before ECO_NEXT. Hold is read on sign-off's FF SPEF
# of that layout with a floor of GRADE_HOLD_FLOOR; without it, on the flow's extraction with
# 3.5 ps more, since the flow reads hold up to that much better than sign-off.
GRADE_TARGET ?= 3
GRADE_WINDOW ?= 30
GRADE_PATHS_PER_END ?= 20
GRADE_HOLD_WINDOW ?= 40
GRADE_HOLD_FLOOR ?= 10
GRADE_HOLD_SPEF ?=
GRADE_SETUP_SPEF ?=
GRADE_CREDIT ?= 0.8
GRADE_BUDGET ?= 400
.PHONY: eco-grade-next
eco-grade-next: $(ECO_NEXT_START).odb eco/grade_dump.tcl eco/choose_speed.py
	mkdir -p $(ECO_NEXT_DIR)
	$(call eco_session,eco/grade_dump.tcl,$(ECO_NEXT_DIR)/setup.log,FLOW_IN=$< \
	    FLOW_CORNER_LIBS="$(CORNER_LIBS_slow)" SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	    ECO_MODE=func ECO_CHECK=max ECO_WINDOW=$(GRADE_WINDOW) ECO_PATHS_PER_END=$(GRADE_PATHS_PER_END) \
	    ECO_SPEF=$(GRADE_SETUP_SPEF) \
	    ECO_OUT=$(ECO_NEXT_DIR)/setup.dump)
	awk '$$1 == "stage" || $$1 == "launch" {print $$2}' $(ECO_NEXT_DIR)/setup.dump | sort -u > $(ECO_NEXT_DIR)/cells.txt
	$(foreach mode,$(ECO_MODES),$(call eco_session,eco/grade_dump.tcl,$(ECO_NEXT_DIR)/hold_$(mode).log,FLOW_IN=$< \
	    FLOW_CORNER_LIBS="$(CORNER_LIBS_fast)" SIGNOFF_ROLE=fast SIGNOFF_CORNER=FF CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	    ECO_MODE=$(mode) ECO_CHECK=min ECO_WINDOW=$(GRADE_HOLD_WINDOW) ECO_SPEF=$(GRADE_HOLD_SPEF) \
	    ECO_CELLS=$(ECO_NEXT_DIR)/cells.txt ECO_OUT=$(ECO_NEXT_DIR)/hold_$(mode).dump);)
	python3 eco/path_classes.py $(ECO_NEXT_DIR)/setup.dump > $(ECO_NEXT_DIR)/classes.txt
	cat $(ECO_NEXT_DIR)/classes.txt
	python3 eco/choose_speed.py --setup $(ECO_NEXT_DIR)/setup.dump \
	    $(addprefix --hold $(ECO_NEXT_DIR)/hold_,$(addsuffix .dump,$(ECO_MODES))) \
	    $(addprefix --slow-lib ,$(CORNER_LIBS_slow)) $(addprefix --fast-lib ,$(CORNER_LIBS_fast)) \
	    --target $(GRADE_TARGET) --hold-floor $$(awk 'BEGIN {print $(GRADE_HOLD_FLOOR) + $(if $(GRADE_HOLD_SPEF),0,3.5)}') \
	    --credit $(GRADE_CREDIT) --budget $(GRADE_BUDGET) --round $(ECO_NEXT) \
	    $(addprefix --touched eco/,$(addsuffix .touched,$(call eco_before,$(ECO_NEXT),$(ECO_ROUNDS)))) \
	    --start-digest $$(sha256sum $(ECO_NEXT_START).def | cut -d' ' -f1) --output eco/$(ECO_NEXT).changes

# Sizing rounds of the speed grade: make eco-grade-size ECO_NEXT=speed5 GRADE_HOLD_SPEF=...
# GRADE_SETUP_SPEF=... writes eco/speed5.changes by trial on sign-off's wires of the layout
# before ECO_NEXT (eco/size_trial.tcl).
GRADE_SIZE_MOST ?= 60
GRADE_MOVES ?= 0
GRADE_EXCLUDE ?=
.PHONY: eco-grade-size
eco-grade-size: $(ECO_NEXT_START).odb eco/size_trial.tcl
	test -s "$(GRADE_SETUP_SPEF)" -a -s "$(GRADE_HOLD_SPEF)" || { echo "GRADE_SETUP_SPEF and GRADE_HOLD_SPEF name no sign-off SPEFs"; exit 1; }
	mkdir -p $(ECO_NEXT_DIR)
	$(call eco_session,eco/size_trial.tcl,$(ECO_NEXT_DIR)/size_trial.log,ECO_IN=$< ECO_START_DEF=$(ECO_NEXT_START).def \
	    CLK_PERIOD_PS=$(GRADE_PERIOD_PS) ECO_SETUP_SPEF=$(GRADE_SETUP_SPEF) ECO_HOLD_SPEF=$(GRADE_HOLD_SPEF) \
	    ECO_TARGET=$(GRADE_TARGET) ECO_HOLD_FLOOR=$(GRADE_HOLD_FLOOR) ECO_MOST=$(GRADE_SIZE_MOST) ECO_MOVES=$(GRADE_MOVES) \
	    ECO_EXCLUDE="$(GRADE_EXCLUDE)" \
	    ECO_ROUND=$(ECO_NEXT) ECO_OUT=eco/$(ECO_NEXT).changes)
	grep '^trial' $(ECO_NEXT_DIR)/size_trial.log
