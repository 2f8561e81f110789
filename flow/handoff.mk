# Hand-off views of a revision and their read-back check, included by flow/flow.mk; eco/eco.mk
# makes both revisions' views from their final layouts

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Largest difference between a timing model's arc at the slow corner and the routed block's
# own port timing, in ps (runs/handoff_views.rst gives the reasons)
HANDOFF_TOLERANCE_PS ?= 5

# $(call handoff_stage,SCRIPT,DATABASE,OUTPUT,SETTINGS): one session, its log in the views' folder
handoff_stage = mkdir -p $(dir $(3))logs && \
	$(4) FLOW_IN=$(2) FLOW_OUT=$(3) $(PNR) $(PNR_FLAGS) $(1) > $(dir $(3))logs/$(notdir $(basename $(3))).log 2>&1 \
	|| { tail -30 $(dir $(3))logs/$(notdir $(basename $(3))).log; exit 1; }

# $(call handoff_views,REVISION,DATABASE,GDS,PERIOD_PS,DIR)
define handoff_views
.PHONY: handoff-$(1)
handoff-$(1): $(5)/seamount.gds $(5)/seamount.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(5)/seamount_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(5)/seamount_$(mode).sdc) $(5)/check_views.txt

# a changed database, GDS or period reruns the views even where the files are older
$(5)/views.settings: FORCE
	@mkdir -p $$(@D) && echo '$(2) $(3) $(4)' > $$@.new && \
	    if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(5)/seamount.gds: $(3) $(5)/views.settings
	mkdir -p $$(@D)
	cp $$< $$@

$(5)/seamount.v: $(2) $(5)/views.settings flow/handoff_layout.tcl flow/setup.tcl
	$$(call handoff_stage,flow/handoff_layout.tcl,$(2),$$@)
	test -s $(5)/seamount.lef
$(5)/seamount.lef: $(5)/seamount.v
	test -s $$@

$(5)/seamount_%.lib: $(2) $(5)/views.settings flow/handoff.tcl flow/corner_session.tcl $$(FLOW_COMMON) constraints/seamount_sram.sdc
	$$(call handoff_stage,flow/handoff.tcl,$(2),$$@,FLOW_VIEW_CORNER=$$* FLOW_CORNER_LIBS="$$(CORNER_LIBS_$$*)" CLK_PERIOD_PS=$(4) \
	    SIGNOFF_ROLE=$$* SIGNOFF_CORNER=$$(SIGNOFF_CORNER_$$*))
	test -s $(5)/seamount_$$*.spef

# The port budgets of each mode count from a register picked at the slow corner on the
# extracted wires, so the SDC session reads the slow SPEF. The SRAM model goes into it with
# the slow factors late and the fast ones early, which holds at every corner of the chip level.
$(5)/seamount_%.sdc: $(2) $(5)/seamount_slow.lib $(5)/views.settings flow/handoff.tcl flow/corner_session.tcl \
		constraints/seamount_%.sdc constraints/seamount_common.sdc constraints/seamount_sram.sdc
	$$(call handoff_stage,flow/handoff.tcl,$(2),$$@,FLOW_VIEW_CORNER=slow FLOW_VIEW_MODE=$$* \
	    FLOW_SDC=constraints/seamount_$$*.sdc FLOW_CORNER_LIBS="$$(CORNER_LIBS_slow)" CLK_PERIOD_PS=$(4))

# read-back: the views as the chip level reads them, and the block's port timing at the slow corner
$(5)/check_views_read.txt: $(5)/seamount.v $(foreach corner,$(HANDOFF_CORNERS),$(5)/seamount_$(corner).lib) \
		$(foreach mode,$(HANDOFF_MODES),$(5)/seamount_$(mode).sdc) flow/check_views.tcl
	rm -f $$@
	$$(call handoff_stage,flow/check_views.tcl,,$$@,FLOW_CHECK_SESSION=views FLOW_CHECK_VIEWS=$(5))

$(5)/check_views_block.txt: $(2) $(5)/seamount_slow.lib $(5)/views.settings flow/check_views.tcl flow/corner_session.tcl \
		$$(FLOW_COMMON) constraints/seamount_sram.sdc
	rm -f $$@
	$$(call handoff_stage,flow/check_views.tcl,$(2),$$@,FLOW_CHECK_SESSION=block FLOW_CHECK_VIEWS=$(5) \
	    FLOW_CORNER_LIBS="$$(CORNER_LIBS_slow)" CLK_PERIOD_PS=$(4) SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS)

$(5)/check_views.txt: $(5)/check_views_read.txt $(5)/check_views_block.txt flow/check_views.py
	python3 flow/check_views.py --views $(5)/check_views_read.txt --block $(5)/check_views_block.txt \
	    --liberty $(5)/seamount_slow.lib --tolerance $$(HANDOFF_TOLERANCE_PS) > $$@.new \
	    || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@
endef

