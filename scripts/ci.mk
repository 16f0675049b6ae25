# continuous integration and the full sign-off run

SIGNOFF_CONFIG = signoff/weever_l1d.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
LAYOUT_CHECKS = macros,grid,routing,slack
PENDING = signoff/pending

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-layout ci-route-drc ci-equivalence signoff

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_function
	$(MAKE) review-cases

# the placed layout's constraints, taps and placement
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_OUT)/ci_early

ci-floorplan:
	python3 scripts/check_floorplan.py $(BUILD_DIR)/3_place.def

# macros, supplies, unrouted nets and slack of the routed layout
ci-layout:
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_layout

# the router's own markers on the finished layout; sign-off reads the GDS with its own deck, so
# these are counted here, and stand only under a pending row route_drc
ci-route-drc:
	@test -f $(BUILD_DIR)/6_final_drc.rpt || { echo "route drc: FAIL, no report $(BUILD_DIR)/6_final_drc.rpt"; exit 1; }
	@markers=$$(grep -c '^violation type' $(BUILD_DIR)/6_final_drc.rpt); \
	  if [ $$markers -eq 0 ]; then echo "route drc: PASS, no router markers"; \
	  elif grep -q '^route_drc ' $(PENDING); then echo "route drc: OPEN, $$markers markers, listed in $(PENDING)"; \
	  else echo "route drc: FAIL, $$markers router markers"; grep -m5 -A2 '^violation type' $(BUILD_DIR)/6_final_drc.rpt; exit 1; fi

ci-equivalence:
	$(MAKE) equivalence CHECK_STAGE=6_final

# the flow through detailed routing, then its checks, the short ones first and the two long
# ones side by side; more at once ran the machine out of memory beside the function checks
ci-flow: finish
	$(MAKE) -k -j 3 ci-early ci-floorplan ci-route-drc
	$(MAKE) -k -j 2 ci-layout ci-equivalence

ci:
	@mkdir -p build
	$(MAKE) ci-function > build/ci_function.log 2>&1 & function=$$!; \
	  $(MAKE) ci-flow; flow=$$?; \
	  wait $$function; status=$$?; \
	  cat build/ci_function.log; \
	  test $$flow -eq 0 -a $$status -eq 0

# both revisions from a clean build to GDS and hand-off views, the whole sign-off of each and
# the own checks. The two sign-off runs go side by side, since each spends most of its time in
# one timing session a mode; each records its wall time and peak memory. A whole run at 6 jobs
# peaked at 22.7 GB, so two take 4 jobs each on this 47 GB machine.
SIGNOFF_RECORD ?=
LEVEL_JOBS = 4

signoff:
	rm -rf $(BUILD_DIR) $(REVB_DIR) $(SIGNOFF_OUT)/weever_l1d $(SIGNOFF_OUT)/weever_l1d_revb
	$(MAKE) finish
	$(MAKE) revb
	$(MAKE) handoff handoff-revb
	@mkdir -p $(SIGNOFF_OUT)
	python3 scripts/measure.py --out $(SIGNOFF_OUT)/weever_l1d.measure -- \
	  signoff run $(SIGNOFF_CONFIG) -j $(LEVEL_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_OUT)/weever_l1d.log 2>&1 & level_a=$$!; \
	  python3 scripts/measure.py --out $(SIGNOFF_OUT)/weever_l1d_revb.measure -- \
	  signoff run signoff/weever_l1d_revb.toml -j $(LEVEL_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_OUT)/weever_l1d_revb.log 2>&1 & level_b=$$!; \
	  wait $$level_a; echo $$? > $(SIGNOFF_OUT)/weever_l1d.status; \
	  wait $$level_b; echo $$? > $(SIGNOFF_OUT)/weever_l1d_revb.status
	$(MAKE) -k checks revb-checks CHECK_STAGE=6_final; echo $$? > $(SIGNOFF_OUT)/checks.status
	@tail -n 1 $(SIGNOFF_OUT)/weever_l1d.log $(SIGNOFF_OUT)/weever_l1d_revb.log
	@cat $(SIGNOFF_OUT)/weever_l1d.measure $(SIGNOFF_OUT)/weever_l1d_revb.measure
	@test "$$(cat $(SIGNOFF_OUT)/weever_l1d.status $(SIGNOFF_OUT)/weever_l1d_revb.status $(SIGNOFF_OUT)/checks.status)" = "$$(printf '0\n0\n0')"

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model
