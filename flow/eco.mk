# revision B: the L2 channels on the east edge, an ECO on the routed revision A database

REVB_DIR = build/$(TOP)_revb
REVB_LOGS = $(REVB_DIR)/logs
REVB_START = $(BUILD_DIR)/6_final.odb

# revb-checks reruns make with BUILD_DIR set to the revision B folder, where only the check targets apply
ifneq ($(BUILD_DIR),$(REVB_DIR))
.PHONY: revb revb-checks
revb: $(REVB_DIR)/6_final.gds $(REVB_DIR)/6_final.png $(REVB_DIR)/1_synth.v

# the RTL is unchanged, so revision B keeps the synthesized netlist of its start
$(REVB_DIR)/1_synth.v: $(dir $(REVB_START))1_synth.v
	@mkdir -p $(REVB_DIR)
	cp $< $@

$(REVB_DIR)/6_final.sums: $(REVB_START) FORCE
	@mkdir -p $(REVB_LOGS)
	$(call input_sums,$< flow/eco_revb.tcl eco/revb_pin_order.txt $(BACKEND_SETTINGS),threads $(THREADS))

$(REVB_DIR)/6_final.odb: $(REVB_DIR)/6_final.sums
	REVB_START=$(REVB_START) REVB_DIR=$(REVB_DIR) $(call layout,flow/eco_revb.tcl) > $(REVB_LOGS)/6_final.log 2>&1

$(REVB_DIR)/6_final.gds: $(REVB_DIR)/6_final.odb flow/gds_merge.py
	$(MERGE_PYTHON) flow/gds_merge.py --def $(REVB_DIR)/6_final.def --top $(TOP) \
	  --tech $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --allow-empty 'fake.*' --out $@ > $(REVB_LOGS)/6_final_gds.log 2>&1

$(REVB_DIR)/6_final.png: $(REVB_DIR)/6_final.odb flow/final_picture.tcl
	PICTURE_DEF=$(REVB_DIR)/6_final.def PICTURE_PNG=$@ $(call picture,flow/final_picture.tcl) > $(REVB_LOGS)/6_final_picture.log 2>&1
endif

# clock tree, cell mix, clock gating and equivalence of the revision B layout
revb-checks: $(REVB_DIR)/6_final.odb $(REVB_DIR)/1_synth.v
	$(MAKE) -k clock-report clock-gating equivalence BUILD_DIR=$(REVB_DIR) CHECK_STAGE=6_final
