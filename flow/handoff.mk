# hand-off views of each revision, written from its routed database into its handoff folder

HANDOFF_VIEWS = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP).pins \
  $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_slow.spef $(TOP)_fast.spef
HANDOFF_CHECKS = views abstract model_slow timing_slow model_fast timing_fast \
  sdc_func_slow sdc_func_fast sdc_shift_slow sdc_shift_fast

# the views are the product, and the read-back logs its record, not steps on the way to the summary
.PRECIOUS: $(addprefix %/handoff/,$(HANDOFF_VIEWS)) $(addprefix %/handoff/work/,$(addsuffix .log,$(HANDOFF_CHECKS)))

# revision B times the L2 channels at their own budget, and places them in the L2 slice's order
$(REVB_DIR)/handoff/%: HANDOFF_L2_BUDGET = 520
$(REVB_DIR)/handoff/%: HANDOFF_PIN_ORDER = eco/revb_pin_order.txt
$(REVB_DIR)/handoff/work/abstract.log: eco/revb_pin_order.txt

define handoff_session
	@mkdir -p $(1)/handoff/work
	HANDOFF_DB=$(1)/6_final.odb HANDOFF_DIR=$(1)/handoff HANDOFF_VIEW=$(2) \
	  $(if $(HANDOFF_L2_BUDGET),L2_BUDGET=$(HANDOFF_L2_BUDGET)) \
	  $(call layout,flow/handoff.tcl) > $(1)/handoff/work/$(2).log 2>&1
endef

# a failed check keeps its log as .failed, and the summary lines go to the terminal
define check_session
	@mkdir -p $(dir $@)
	$(1) > $@.new 2>&1 || { grep -E '^(handoff check|check_abstract)' $@.new; mv $@.new $(@:.log=.failed); exit 1; }
	@rm -f $(@:.log=.failed)
	@mv $@.new $@
endef

define read_back
	HANDOFF_DIR=$(1)/handoff HANDOFF_CHECK=$(2) $(3) \
	  $(if $(HANDOFF_L2_BUDGET),L2_BUDGET=$(HANDOFF_L2_BUDGET)) \
	  $(call layout,scripts/check_handoff.tcl)
endef

.PHONY: handoff handoff-revb
handoff: $(BUILD_DIR)/handoff/work/check.log
handoff-revb: $(REVB_DIR)/handoff/work/check.log

%/handoff/work/check.log: $(addprefix %/handoff/work/,$(addsuffix .log,$(HANDOFF_CHECKS)))
	grep -h -E '^(handoff check|check_abstract)' $^ > $@
	@grep -E 'PASS$$' $@

%/handoff/$(TOP).gds: %/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

%/handoff/$(TOP).lef %/handoff/$(TOP).v %/handoff/$(TOP)_func.sdc %/handoff/$(TOP)_shift.sdc %/handoff/$(TOP).pins: \
    %/6_final.odb %/handoff/$(TOP)_slow.spef %/handoff/$(TOP)_fast.spef flow/handoff.tcl constraints/shift.sdc \
    $(BACKEND_SETTINGS)
	$(call handoff_session,$*,layout)

# each corner in a session of its own
%/handoff/$(TOP)_slow.lib %/handoff/$(TOP)_slow.spef: %/6_final.odb flow/handoff.tcl $(BACKEND_SETTINGS)
	$(call handoff_session,$*,slow)

%/handoff/$(TOP)_fast.lib %/handoff/$(TOP)_fast.spef: %/6_final.odb flow/handoff.tcl $(BACKEND_SETTINGS)
	$(call handoff_session,$*,fast)

# read-back of the views as a top level takes them, one session at a time
%/handoff/work/views.log: $(addprefix %/handoff/,$(HANDOFF_VIEWS)) scripts/check_handoff.tcl
	$(call check_session,$(call read_back,$*,views))

%/handoff/work/abstract.log: %/handoff/$(TOP).lef %/handoff/$(TOP).gds %/handoff/$(TOP).pins scripts/check_abstract.py
	$(call check_session,$(MERGE_PYTHON) scripts/check_abstract.py --top $(TOP) --lef $*/handoff/$(TOP).lef \
	  --gds $*/handoff/$(TOP).gds --pins $*/handoff/$(TOP).pins $(if $(HANDOFF_PIN_ORDER),--order $(HANDOFF_PIN_ORDER)))

define corner_checks
%/handoff/work/model_$(1).log: %/handoff/$(TOP)_$(1).lib %/handoff/$(TOP).v scripts/check_handoff.tcl
	$$(call check_session,$$(call read_back,$$*,model,HANDOFF_CORNER=$(1)))

%/handoff/work/timing_$(1).log: %/handoff/work/model_$(1).log %/handoff/$(TOP)_$(1).spef scripts/check_handoff.tcl
	$$(call check_session,$$(call read_back,$$*,timing,HANDOFF_CORNER=$(1)))

%/handoff/work/sdc_func_$(1).log: %/handoff/$(TOP)_func.sdc %/handoff/$(TOP)_$(1).spef scripts/check_handoff.tcl
	$$(call check_session,$$(call read_back,$$*,sdc,HANDOFF_MODE=func HANDOFF_CORNER=$(1)))

%/handoff/work/sdc_shift_$(1).log: %/handoff/$(TOP)_shift.sdc %/handoff/$(TOP)_$(1).spef scripts/check_handoff.tcl
	$$(call check_session,$$(call read_back,$$*,sdc,HANDOFF_MODE=shift HANDOFF_CORNER=$(1)))
endef
$(foreach corner,slow fast,$(eval $(call corner_checks,$(corner))))

# views of this build against an earlier release's, which a top level must be able to swap in
NEW_VIEWS ?= $(BUILD_DIR)/handoff

.PHONY: compare-views
compare-views:
	$(if $(OLD_VIEWS),,$(error give OLD_VIEWS, the handoff folder of the release to compare against))
	python3 scripts/compare_views.py --top $(TOP) $(OLD_VIEWS) $(NEW_VIEWS)
