# Seamount-IPE build: synthesis, equivalence, the layout stages of flow/flow.mk, testbench and sign-off

SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# 1149 for the frozen base and the 870 MHz revision; the later revisions' periods are in eco/eco.mk
CLK_PERIOD_PS ?= 1149
export CLK_PERIOD_PS

# flow/flow.mk holds the layout stages and names, for the targets below:
#   FLOW_CI_TARGET       the CI run through global placement, with its checks
#   FLOW_CI_NETLIST      the last netlist of that run, for equivalence
#   FLOW_CI_DEF          its placed DEF, for the early sign-off run
#   FLOW_CHECK_TARGET    the floorplan and scan check of the placed design
#   FLOW_SIGNOFF_INPUTS  the files that a full sign-off run reads
#   FLOW_BUILD_DIRS      its build folders, for clean
# DESIGN=seamount2 builds the two-lane derivative in a folder of its own, with the settings of
# flow/seamount2.mk. The block's ECO rounds and revisions are in eco/eco.mk, and the derivative's
# 900 MHz rounds in eco/seamount2.mk.
DESIGN ?= seamount
BUILD_DIR ?= build
ifeq ($(DESIGN),seamount2)
include flow/seamount2.mk
else ifneq ($(DESIGN),seamount)
$(error DESIGN is seamount or seamount2, not $(DESIGN))
endif
SYNTH_OUT = $(BUILD_DIR)/synth

include tools/tools.mk
-include flow/flow.mk
ifeq ($(DESIGN),seamount)
-include eco/eco.mk
else
include eco/seamount2.mk
endif

RTL_FILES := $(shell grep -v -E '^[[:space:]]*(\#|//|$$)' rtl/files.f)
# the SRAM corner model is read by sign-off, the ECO rounds and the views, not by synthesis
SDC_FILES := constraints/seamount_common.sdc constraints/seamount_func.sdc constraints/seamount_shift.sdc
SIGNOFF_CONFIG ?= signoff/seamount.toml

# The netlist that equivalence proves: the last one of the CI flow, else the synthesized one.
EQ_NETLIST ?= $(if $(FLOW_CI_NETLIST),$(FLOW_CI_NETLIST),$(SYNTH_OUT)/seamount.v)
EARLY_LAYOUT ?= $(FLOW_CI_DEF)

.PHONY: synth equivalence bench scan-check cells-check signoff ci clean FORCE

# Stamps hold a hash of a stage's inputs and settings and are rewritten only when it changes,
# so a stage reruns on a change of content and not on a touched file.
# $(call content_stamp,FILES,SETTINGS)
content_stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
# $(call copy_if_changed,FROM,TO)
copy_if_changed = if ! cmp -s $(1) $(2); then cp $(1) $(2); fi

# synthesis
synth: $(SYNTH_OUT)/seamount.v $(SYNTH_OUT)/cell_counts.txt $(SYNTH_OUT)/units.txt

$(SYNTH_OUT)/inputs.sha256: FORCE
	@$(call content_stamp,rtl/files.f $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(CLK_PERIOD_PS) $(PRICING_LANES))

$(SYNTH_OUT)/run/seamount.v: $(SYNTH_OUT)/inputs.sha256
	rm -rf $(SYNTH_OUT)/run && mkdir -p $(SYNTH_OUT)/run
	$(call synth_run,$(SYNTH_OUT)/run)

# A netlist equal to the last one keeps its date, so the layout does not rerun.
$(SYNTH_OUT)/seamount.v: $(SYNTH_OUT)/run/seamount.v
	$(call copy_if_changed,$<,$@)

$(SYNTH_OUT)/cell_counts.txt: $(SYNTH_OUT)/seamount.v flow/cell_counts.py
	@python3 flow/cell_counts.py $< $(addprefix --lib ,$(SLOW_LIBS)) > $@
	@cat $@

$(SYNTH_OUT)/units.txt: $(SYNTH_OUT)/run/seamount.v tools/synth_units.py
	@python3 tools/synth_units.py $(SYNTH_OUT)/run/endpoints.rpt $(SYNTH_OUT)/run/endpoints_eco.rpt > $@
	@head -25 $@

# equivalence of the last netlist of the CI flow with the RTL
equivalence: $(BUILD_DIR)/eq/pass

$(BUILD_DIR)/eq/inputs.sha256: FORCE
	@$(call content_stamp,$(EQ_NETLIST) rtl/files.f $(RTL_FILES) $(EQUIV_SCRIPTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(BUILD_DIR)/eq/pass: $(BUILD_DIR)/eq/inputs.sha256 $(SYNTH_OUT)/seamount.v $(EQ_NETLIST)
	rm -f $@
	$(call equiv_run,$(EQ_NETLIST),$(SYNTH_OUT)/run/stages,$(BUILD_DIR)/eq)
	touch $@

# Proofs outside CI: the tasks that must pass, and those that must fail on an injected
# difference. A task is TASK of formal/one_lane.sby or TASK@FILE of formal/FILE.sby, where
# two_lane.sby reads the RTL with two pricing lanes. An undecided task times out and fails too.
PROOF_TASKS = job_close walk_bank walk_side ask_queue job_reciprocal reach \
	job_pulse@two_lane round_reciprocal@two_lane reach@two_lane
PROOF_FAIL_TASKS = bid_queue raw_definition raw_definition@two_lane raw_round@two_lane
PROOF_DIR ?= build/formal

# $(call sby_tasks,TASKS,STATUS): each task must end with that status
sby_tasks = mkdir -p $(PROOF_DIR); failed=0; \
	for entry in $(1); do \
	    task=$${entry%@*}; file=$${entry\#*@}; \
	    if [ "$$file" = "$$entry" ]; then file=one_lane; fi; \
	    start=$$(date +%s); \
	    (cd formal && sby -f -d $(abspath $(PROOF_DIR))/$$entry $$file.sby $$task) > $(PROOF_DIR)/$$entry.log 2>&1; \
	    status=$$(cut -d' ' -f1 $(PROOF_DIR)/$$entry/status 2>/dev/null); \
	    printf '%-28s %-8s %5d s\n' $$entry "$${status:-ERROR}" $$(( $$(date +%s) - start )); \
	    if [ "$$status" != $(2) ]; then failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0 || { echo "$$failed tasks did not end with $(2), see $(PROOF_DIR)/"; exit 1; }

.PHONY: proofs proofs-self-test

proofs:
	@$(call sby_tasks,$(PROOF_TASKS),PASS)

proofs-self-test:
	@$(call sby_tasks,$(PROOF_FAIL_TASKS),FAIL)

# testbench
bench:
	bash tb/run.sh

# Scan shift of the stitched netlist in the simulator, against the stitcher's chain report.
# The netlist is not rebuilt here: the CI flow writes it.
SCAN_NETLIST ?= $(FLOW_DIR)/3_scan_stitch.v
SCAN_REPORT ?= $(dir $(SCAN_NETLIST))reports/scan_chains.txt
SCAN_OUT ?= $(BUILD_DIR)/scan
SCAN_ARGS = $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_OUT)

scan-check:
	bash tools/scan_check.sh $(SCAN_ARGS)

# SLVT share and utilization of the base revision's routed layout
cells-check: $(BASE_FINAL_DEF)
	python3 flow/check_cells.py $< $(addprefix --lef ,$(FLOW_LEFS)) --max-slvt-pct 32

# four-state reset simulation of the RTL
reset-check:
	RESET_CHECK_DIR=$(BUILD_DIR)/reset_check bash tools/reset_check.sh

# Sign-off of the three revisions, each with the project's own checks beside it: scan shift of the
# routed netlist, clock insertion and skew on the routed wires, SLVT share and utilization, the
# touched instances and the sequential cells, and once for all the four-state reset check. Then
# the derivative's build, its sign-off alone and its own checks (make signoff-seamount2), and
# the same for its 900 MHz revision (make signoff-seamount2-eco).
# Every step runs even when one before it failed, so one run shows every miss.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The lines that call make do nothing else, so make -n lists the steps and runs none of them.
SIGNOFF_FLAGS ?=
# The three revisions are signed off with the release bars, which admit nothing open. The
# derivative is not: its gate-level rows stay open (signoff/pending).
SIGNOFF_RELEASE ?= --release
# jobs of each whole run of the block; its memory grows with them (the derivative pins its own)
SIGNOFF_JOBS ?= 8
SIGNOFF_ECO_CONFIG = signoff/seamount_eco.toml
SIGNOFF_DIRS = -D flow_dir=$(FLOW_DIR) -D synth_dir=$(dir $(FLOW_NETLIST))
# The reset check is of the RTL, the same for every revision: make signoff runs it once.
SIGNOFF_RESET ?= reset-check
SIGNOFF_BASE_STEPS = $(SIGNOFF_RESET) eco-base handoff-base scan-check-base cells-check signoff-run-base
SIGNOFF_ECO_STEPS = $(SIGNOFF_RESET) eco handoff-eco scan-check-eco signoff-run-eco
SIGNOFF_950_CONFIG = signoff/seamount_950.toml
SIGNOFF_950_STEPS = $(SIGNOFF_RESET) eco-950 handoff-950 scan-check-950 signoff-run-950
.PHONY: reset-check signoff-base signoff-eco signoff-950 scan-check-base scan-check-eco scan-check-950 \
	signoff-run-base signoff-run-eco signoff-run-950

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory reset-check || failed=1; \
	$(MAKE) --no-print-directory signoff-base SIGNOFF_RESET= || failed=1; \
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_RESET= || failed=1; \
	$(MAKE) --no-print-directory signoff-950 SIGNOFF_RESET= || failed=1; \
	$(MAKE) --no-print-directory signoff-seamount2 || failed=1; \
	$(MAKE) --no-print-directory signoff-seamount2-eco || failed=1; \
	test $$failed -eq 0

signoff-base:
	@failed=0; \
	for step in $(SIGNOFF_BASE_STEPS); do $(MAKE) --no-print-directory $$step || failed=1; done; \
	test $$failed -eq 0

signoff-eco:
	@failed=0; \
	for step in $(SIGNOFF_ECO_STEPS); do $(MAKE) --no-print-directory $$step || failed=1; done; \
	test $$failed -eq 0

signoff-950:
	@failed=0; \
	for step in $(SIGNOFF_950_STEPS); do $(MAKE) --no-print-directory $$step || failed=1; done; \
	test $$failed -eq 0

# The rounds keep the base's chains, so both routed netlists shift against the base's chain report.
scan-check-base: $(BASE_FINAL_NETLIST)
	bash tools/scan_check.sh $(BASE_FINAL_NETLIST) $(FLOW_DIR)/reports/scan_chains.txt build/scan_routed

scan-check-eco: $(ECO_FINAL_NETLIST)
	bash tools/scan_check.sh $(ECO_FINAL_NETLIST) $(FLOW_DIR)/reports/scan_chains.txt build/scan_eco

scan-check-950: $(GRADE_FINAL_NETLIST)
	bash tools/scan_check.sh $(GRADE_FINAL_NETLIST) $(FLOW_DIR)/reports/scan_chains.txt build/scan_950

signoff-run-base: $(FLOW_SIGNOFF_INPUTS) $(BASE_FINAL_DEF) $(BASE_FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DIRS) -D base_def=$(BASE_FINAL_DEF) -D base_gds=$(BASE_FINAL_GDS) \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

signoff-run-eco: $(FLOW_SIGNOFF_INPUTS) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_DIRS) -D eco_def=$(ECO_FINAL_DEF) -D eco_gds=$(ECO_FINAL_GDS) \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

signoff-run-950: $(FLOW_SIGNOFF_INPUTS) $(GRADE_FINAL_DEF) $(GRADE_FINAL_GDS)
	signoff run $(SIGNOFF_950_CONFIG) $(SIGNOFF_DIRS) -D grade_def=$(GRADE_FINAL_DEF) -D grade_gds=$(GRADE_FINAL_GDS) \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

# The two-lane derivative: make seamount2-TARGET runs TARGET in its build, and make signoff-seamount2
# runs its whole sign-off alone and then its own checks (memory: its runs are the largest).
# make signoff-seamount2-eco does the same for its 900 MHz revision.
.PHONY: signoff-seamount2 signoff-seamount2-eco seamount2-eco-handoff
signoff-seamount2:
	@$(MAKE) --no-print-directory DESIGN=seamount2 signoff-derivative

signoff-seamount2-eco:
	@$(MAKE) --no-print-directory DESIGN=seamount2 signoff-dual

seamount2-eco-handoff:
	@$(MAKE) --no-print-directory DESIGN=seamount2 handoff-eco

seamount2-%:
	@$(MAKE) --no-print-directory DESIGN=seamount2 $*

ifeq ($(DESIGN),seamount2)
DERIVATIVE_HANDOFF_DIR = $(BUILD_DIR)/handoff
CORNER_LIBS_slow = $(FLOW_LIBS)
CORNER_LIBS_fast = $(FLOW_FAST_LIBS)
CORNER_LIBS_typical = $(subst _FF_,_TT_,$(FLOW_FAST_LIBS))
SIGNOFF_CORNER_slow = SS
SIGNOFF_CORNER_fast = FF
SIGNOFF_CORNER_typical = TT
$(eval $(call handoff_views,seamount2,$(FLOW_ROUTED).odb,$(FLOW_DIR)/seamount.gds,$(CLK_PERIOD_PS),$(DERIVATIVE_HANDOFF_DIR)))
DERIVATIVE_STEPS = signoff-run-derivative reset-check handoff-seamount2 pins-check-derivative scan-check-derivative \
	cells-check-derivative route-clock-check-derivative gate-sim-derivative
.PHONY: signoff-derivative signoff-run-derivative pins-check-derivative scan-check-derivative cells-check-derivative route-clock-check-derivative \
	gate-sim-derivative

signoff-derivative:
	@failed=0; \
	for step in $(DERIVATIVE_STEPS); do $(MAKE) --no-print-directory DESIGN=seamount2 $$step || failed=1; done; \
	test $$failed -eq 0

signoff-run-derivative: $(FLOW_SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DIRS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The derivative's pins against the block's abstract, which make signoff builds first: the same
# pins on the same edges in the same order.
BLOCK_VIEW_LEF = build/eco/handoff_base/seamount.lef
pins-check-derivative: $(DERIVATIVE_HANDOFF_DIR)/seamount.lef
	@test -s $(BLOCK_VIEW_LEF) || { echo "no block abstract $(BLOCK_VIEW_LEF): make handoff-base first"; exit 1; }
	python3 flow/compare_pins.py $(BLOCK_VIEW_LEF) $<

scan-check-derivative: $(DERIVATIVE_HANDOFF_DIR)/seamount.v
	bash tools/scan_check.sh $< $(FLOW_DIR)/reports/scan_chains.txt $(BUILD_DIR)/scan_routed

cells-check-derivative: $(FLOW_ROUTED).def
	python3 flow/check_cells.py $< $(addprefix --lef ,$(FLOW_LEFS)) --max-slvt-pct 32

route-clock-check-derivative: $(FLOW_DIR)/route_clock_check.txt

# Sign-off's gate-level runs of the derivative fail where the same netlists pass four-state
# (signoff/pending), so the failing runs are repeated here on both netlists.
gate-sim-derivative: $(SYNTH_OUT)/seamount.v $(DERIVATIVE_HANDOFF_DIR)/seamount.v
	@failed=0; \
	bash tools/gate_sim.sh $(SYNTH_OUT)/seamount.v $(BUILD_DIR)/gate_sim/synth || failed=1; \
	bash tools/gate_sim.sh $(DERIVATIVE_HANDOFF_DIR)/seamount.v $(BUILD_DIR)/gate_sim/routed || failed=1; \
	test $$failed -eq 0

# The 900 MHz revision seamount2-eco: its rounds and their checks, its sign-off alone, its views
# and own checks. Its synthesized netlist is the derivative's, whose gate-level runs
# gate-sim-derivative gives, so only the revision's own routed netlist is simulated here.
SIGNOFF_DUAL_CONFIG = signoff/seamount2_eco.toml
DUAL_STEPS = dual signoff-run-dual reset-check handoff-eco pins-check-dual scan-check-dual gate-sim-dual
.PHONY: signoff-dual signoff-run-dual pins-check-dual scan-check-dual gate-sim-dual

signoff-dual:
	@failed=0; \
	for step in $(DUAL_STEPS); do $(MAKE) --no-print-directory DESIGN=seamount2 $$step || failed=1; done; \
	test $$failed -eq 0

signoff-run-dual: $(FLOW_SIGNOFF_INPUTS) $(DUAL_FINAL_DEF) $(DUAL_FINAL_GDS)
	signoff run $(SIGNOFF_DUAL_CONFIG) $(SIGNOFF_DIRS) -D eco_def=$(DUAL_FINAL_DEF) -D eco_gds=$(DUAL_FINAL_GDS) \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

pins-check-dual: $(DUAL_HANDOFF_DIR)/seamount.lef
	@test -s $(BLOCK_VIEW_LEF) || { echo "no block abstract $(BLOCK_VIEW_LEF): make handoff-base first"; exit 1; }
	python3 flow/compare_pins.py $(BLOCK_VIEW_LEF) $<

scan-check-dual: $(DUAL_FINAL_NETLIST)
	bash tools/scan_check.sh $< $(FLOW_DIR)/reports/scan_chains.txt $(BUILD_DIR)/scan_eco

gate-sim-dual: $(DUAL_FINAL_NETLIST)
	bash tools/gate_sim.sh $< $(BUILD_DIR)/gate_sim/eco
endif

# Release of what changed since an earlier release. Every layout is rebuilt to its digest and
# every configuration's own checks run again; flow/release_compare.py then shows that nothing
# the earlier configurations' verdicts rest on changed since the earlier release, and only the
# new revision is signed off, alone, with its stand-in. Where the comparison fails, the earlier
# configurations need a sign-off run of their own (make signoff-base and the rest) before the
# release is declared. The new revision's run records its figures in runs/signoff.csv. The
# stand-in's runs on the derivative's netlists, which are release 2.0's files, are not repeated.
RELEASE_REFERENCE = 252a3a6
RELEASE_INPUTS = runs/release_2_0.inputs
RELEASE_CONFIGS = seamount:signoff/seamount.toml:signoff-run-base \
	seamount-eco:signoff/seamount_eco.toml:signoff-run-eco \
	seamount-950:signoff/seamount_950.toml:signoff-run-950 \
	seamount2:signoff/seamount2.toml:seamount2-signoff-run-derivative
RELEASE_BLOCK_STEPS = eco-base handoff-base scan-check-base cells-check eco handoff-eco scan-check-eco \
	eco-950 handoff-950 scan-check-950
RELEASE_DERIVATIVE_STEPS = handoff-seamount2 pins-check-derivative scan-check-derivative cells-check-derivative \
	route-clock-check-derivative
RELEASE_COMPARE = python3 flow/release_compare.py compare --reference $(RELEASE_REFERENCE) \
	$(addprefix --config ,$(RELEASE_CONFIGS))
.PHONY: release release-compare release-compare-self-test

release:
	@failed=0; \
	$(MAKE) --no-print-directory reset-check || failed=1; \
	for step in $(RELEASE_BLOCK_STEPS); do $(MAKE) --no-print-directory $$step || failed=1; done; \
	for step in $(RELEASE_DERIVATIVE_STEPS); do $(MAKE) --no-print-directory DESIGN=seamount2 $$step || failed=1; done; \
	$(MAKE) --no-print-directory release-compare-self-test || failed=1; \
	$(MAKE) --no-print-directory release-compare || failed=1; \
	$(MAKE) --no-print-directory signoff-seamount2-eco SIGNOFF_FLAGS=--record || failed=1; \
	test $$failed -eq 0

release-compare:
	mkdir -p build/release
	$(RELEASE_COMPARE) --inputs $(RELEASE_INPUTS) | tee build/release/compare.txt; test $${PIPESTATUS[0]} -eq 0

# the comparison fed one input digest that the rebuilt layout cannot match, which must fail it
release-compare-self-test:
	mkdir -p build/release
	awk '!done && $$1 == "input" && $$3 ~ /\.def$$/ {$$4 = "0" substr($$4, 2); done = 1} {print}' $(RELEASE_INPUTS) \
	    > build/release/changed.inputs
	! $(RELEASE_COMPARE) --inputs build/release/changed.inputs > build/release/self_test.txt
	grep DIFFERS build/release/self_test.txt

# CI: each step is timed and all are run, and the target fails if any step failed
CI_STEPS = ci-model ci-reset ci-signoff ci-flow ci-scan ci-equivalence ci-early ci-floorplan \
	ci-seamount2-signoff ci-seamount2-flow ci-seamount2-equivalence ci-seamount2-early ci-seamount2-floorplan

# A dry run (make -n ci) lists each step's commands and runs none of them.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

ci:
ifneq ($(DRY_RUN),)
	$(MAKE) --no-print-directory $(CI_STEPS)
else
	@mkdir -p build/ci; : > build/ci/steps.txt; failed=0; passed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then verdict=PASS; passed=$$((passed + 1)); \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-24s %s %5d s\n' $$step $$verdict $$(( $$(date +%s) - start )) | tee -a build/ci/steps.txt; \
	done; \
	echo; cat build/ci/steps.txt; echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endif

.PHONY: ci-model ci-reset ci-signoff ci-flow ci-scan ci-equivalence ci-early ci-floorplan \
	ci-seamount2-signoff ci-seamount2-flow ci-seamount2-equivalence ci-seamount2-early ci-seamount2-floorplan

# reference model self-checks, and the committed cases equal to what the generator writes
ci-model:
	python3 -m unittest model/test_model.py

# four-state reset check of the RTL, and its self-test on a copy with a lost reset
ci-reset:
	bash tools/reset_check.sh
	bash tools/reset_check.sh self-test

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD_DIR)/ci/signoff

ci-flow:
	$(if $(FLOW_CI_TARGET),$(MAKE) --no-print-directory $(FLOW_CI_TARGET),@echo "flow/flow.mk names no CI target"; exit 1)

# scan shift of the stitched netlist, and its self-test on a copy with chain 0 cut
ci-scan:
	bash tools/scan_check.sh $(SCAN_ARGS)
	bash tools/scan_check.sh self-test $(SCAN_ARGS)

ci-equivalence: equivalence

ci-early:
	$(if $(EARLY_LAYOUT),signoff run $(SIGNOFF_CONFIG) --early $(EARLY_LAYOUT) -j $(THREADS) --out $(BUILD_DIR)/ci/early,@echo "flow/flow.mk names no placed DEF"; exit 1)

ci-floorplan:
	$(if $(FLOW_CHECK_TARGET),$(MAKE) --no-print-directory $(FLOW_CHECK_TARGET),@echo "flow/flow.mk names no floorplan check"; exit 1)

# the derivative's sign-off of its sources with two lanes, its flow through global placement and
# the floorplan check, the equivalence of that netlist and its early sign-off
ci-seamount2-signoff ci-seamount2-flow ci-seamount2-equivalence ci-seamount2-early ci-seamount2-floorplan: ci-seamount2-%:
	@$(MAKE) --no-print-directory DESIGN=seamount2 ci-$*

clean:
	rm -rf $(SYNTH_OUT) $(BUILD_DIR)/eq build/ci build/signoff $(FLOW_BUILD_DIRS) $(ECO_DIR)

FORCE:

# the README's picture: the routed layout scaled to 800 pixels
README_PICTURE ?= doc/images/routed.png
.PHONY: readme-picture
readme-picture: $(FLOW_DIR)/routed.png
	convert $< -resize 800x -colors 64 $(README_PICTURE)
