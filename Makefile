TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(and $(strip $(TOP)),$(strip $(RTL_FILES))),)
$(error the top or the RTL files are unknown: give design.json, or TOP and RTL_FILES)
endif
BUILD_DIR ?= build/$(TOP)
RTL_PARAMETERS ?=
THREADS = 8

include tools/tools.mk

export TOP RTL_FILES RTL_PARAMETERS BUILD_DIR THREADS SYNTH_EFFORT
export SYNTH_DIR = $(BUILD_DIR)
export SDC_FILE = constraints/func.sdc

LOGS = $(BUILD_DIR)/logs
LAYOUT_SETTINGS = flow/settings.tcl constraints/func.sdc

.PHONY: all flow synth floorplan place clean FORCE
all: flow
flow: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png

# a stage reruns when the sums of its inputs change, whatever their dates
define input_sums
	@mkdir -p $(LOGS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/1_synth.sums: FORCE
	$(call input_sums,$(RTL_FILES) $(SYNTHESIS_SCRIPT) $(SDC_FILE),top $(TOP) parameters $(RTL_PARAMETERS) threads $(THREADS) effort $(SYNTH_EFFORT))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sums
	$(synthesize) > $(LOGS)/1_synth.log 2>&1

$(BUILD_DIR)/2_floorplan.sums: $(BUILD_DIR)/1_synth.v FORCE
	$(call input_sums,$< flow/floorplan.tcl $(LAYOUT_SETTINGS),threads $(THREADS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.sums
	$(call layout,flow/floorplan.tcl) > $(LOGS)/2_floorplan.log 2>&1

$(BUILD_DIR)/3_place.sums: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call input_sums,$< flow/place.tcl $(LAYOUT_SETTINGS),threads $(THREADS))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.sums
	$(call layout,flow/place.tcl) > $(LOGS)/3_place.log 2>&1

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE_PNG=$@ $(call picture,flow/picture.tcl) > $(LOGS)/3_place_picture.log 2>&1

clean:
	rm -rf $(BUILD_DIR)

FORCE:

.PHONY: check-floorplan
check-floorplan: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(BUILD_DIR)/3_place.def
include scripts/checks.mk
include flow/backend.mk
include scripts/ci.mk
include flow/eco.mk
include flow/handoff.mk
