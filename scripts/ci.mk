# continuous integration and the full sign-off run

SIGNOFF_CONFIG = signoff/weever_l1d.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
LAYOUT_CHECKS = placement,macros,grid,routing,slack,constrained,sdc,exceptions

.PHONY: ci ci-function ci-flow signoff

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_function

# the flow through detailed routing, its early constraint check, the floorplan and scan
# targets, the routed layout's checks and the proof of the routed netlist
ci-flow: finish
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_OUT)/ci_early
	python3 scripts/check_floorplan.py $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_layout
	$(MAKE) eqcheck CHECK_STAGE=6_final

ci:
	$(MAKE) ci-function > build/ci_function.log 2>&1 & function=$$!; \
	  $(MAKE) ci-flow; flow=$$?; \
	  wait $$function; status=$$?; \
	  cat build/ci_function.log; \
	  test $$flow -eq 0 -a $$status -eq 0

# every level from a clean build to GDS, the whole sign-off and the own checks
signoff:
	rm -rf $(BUILD_DIR)
	$(MAKE) finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) checks CHECK_STAGE=6_final

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model
