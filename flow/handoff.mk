# hand-off views of each revision, written from its routed database into its handoff folder

HANDOFF_VIEWS = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP).pins \
  $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_slow.spef $(TOP)_fast.spef

# the views are the product, not steps on the way to the check
.PRECIOUS: $(addprefix %/handoff/,$(HANDOFF_VIEWS))

# revision B times the L2 channels at their own budget
$(REVB_DIR)/handoff/%: HANDOFF_L2_BUDGET = 520

define handoff_session
	@mkdir -p $(1)/handoff/work
	HANDOFF_DB=$(1)/6_final.odb HANDOFF_DIR=$(1)/handoff HANDOFF_VIEW=$(2) \
	  $(if $(HANDOFF_L2_BUDGET),L2_BUDGET=$(HANDOFF_L2_BUDGET)) \
	  $(call layout,flow/handoff.tcl) > $(1)/handoff/work/$(2).log 2>&1
endef

.PHONY: handoff handoff-revb
handoff: $(BUILD_DIR)/handoff/work/check.log
handoff-revb: $(REVB_DIR)/handoff/work/check.log

# every view present, and the pins of the abstract and the timing models equal to the netlist's ports
%/handoff/work/check.log: $(addprefix %/handoff/,$(HANDOFF_VIEWS))
	$(call handoff_session,$*,check) || { grep '^handoff check' $@; rm $@; exit 1; }
	@grep '^handoff check' $@

%/handoff/$(TOP).gds: %/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

%/handoff/$(TOP).lef %/handoff/$(TOP).v %/handoff/$(TOP)_func.sdc %/handoff/$(TOP)_shift.sdc %/handoff/$(TOP).pins: \
    %/6_final.odb %/handoff/$(TOP)_slow.spef flow/handoff.tcl constraints/shift.sdc $(BACKEND_SETTINGS)
	$(call handoff_session,$*,layout)

# each corner in a session of its own
%/handoff/$(TOP)_slow.lib %/handoff/$(TOP)_slow.spef: %/6_final.odb flow/handoff.tcl $(BACKEND_SETTINGS)
	$(call handoff_session,$*,slow)

%/handoff/$(TOP)_fast.lib %/handoff/$(TOP)_fast.spef: %/6_final.odb flow/handoff.tcl $(BACKEND_SETTINGS)
	$(call handoff_session,$*,fast)
