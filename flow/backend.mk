include tools/backend_tools.mk

BACKEND_SETTINGS = $(LAYOUT_SETTINGS) flow/backend_settings.tcl flow/backend_reports.tcl $(LAYOUT_HOOKS)

KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(addprefix $(KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram_32x46.lef fakeregfile_128x64.lef)
KIT_GDS = $(addprefix $(KIT)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
MERGE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: cts route finish
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.png

$(BUILD_DIR)/4_cts.sums: $(BUILD_DIR)/3_place.odb FORCE
	$(call input_sums,$< flow/cts.tcl $(BACKEND_SETTINGS),threads $(THREADS))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.sums
	$(call layout,flow/cts.tcl) > $(LOGS)/4_cts.log 2>&1

$(BUILD_DIR)/5_route.sums: $(BUILD_DIR)/4_cts.odb FORCE
	$(call input_sums,$< flow/route.tcl $(BACKEND_SETTINGS),threads $(THREADS))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.sums
	$(call layout,flow/route.tcl) > $(LOGS)/5_route.log 2>&1

$(BUILD_DIR)/6_final.sums: $(BUILD_DIR)/5_route.odb FORCE
	$(call input_sums,$< flow/finish.tcl $(BACKEND_SETTINGS),threads $(THREADS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.sums
	$(call layout,flow/finish.tcl) > $(LOGS)/6_final.log 2>&1

# the macros have no layout in the kit and stay empty cells, drawn by their LEF at sign-off
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/gds_merge.py
	$(MERGE_PYTHON) flow/gds_merge.py --def $(BUILD_DIR)/6_final.def --top $(TOP) \
	  --tech $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --allow-empty 'fake.*' --out $@ > $(LOGS)/6_final_gds.log 2>&1

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb flow/final_picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_PNG=$@ $(call picture,flow/final_picture.tcl) > $(LOGS)/6_final_picture.log 2>&1
