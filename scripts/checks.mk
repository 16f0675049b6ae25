# checks beside sign-off: scan shift, known outputs after reset, clock tree and cell mix, clock gating,
# floorplan, equivalence; and the leakage measurement

CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_STAGE ?= $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(if $(wildcard $(BUILD_DIR)/$(stage).odb),$(stage))))
CHECK_DB ?= $(BUILD_DIR)/$(CHECK_STAGE).odb
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/$(CHECK_STAGE).v) $(BUILD_DIR)/$(CHECK_STAGE).def)

define need_stage
	@test -n "$(CHECK_STAGE)" || { echo "$@: FAIL, no placed database in $(BUILD_DIR)"; exit 1; }
endef

.PHONY: leakage ways4-bench review-cases checks scan-sim x-check clock-report clock-gating floorplan-check equivalence fixed-cases
checks: scan-sim x-check clock-report clock-gating floorplan-check equivalence

scan-sim:
	$(need_stage)
	tools/scan_sim.sh $(CHECK_NETLIST)

x-check:
	tools/x_check.sh

clock-report:
	$(need_stage)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(CHECK_DB) SYNTH_NETLIST=$(BUILD_DIR)/1_synth.v $(call layout,scripts/clock_report.tcl) \
	  > $(CHECKS_DIR)/clock_report.log 2>&1; status=$$?; \
	  grep -E '^(clock|SLVT|starting|slow|fast)|^Error' $(CHECKS_DIR)/clock_report.log; exit $$status

floorplan-check:
	@test -f $(BUILD_DIR)/3_place.def || { echo "$@: FAIL, no placed layout in $(BUILD_DIR)"; exit 1; }
	python3 scripts/check_floorplan.py $(BUILD_DIR)/3_place.def

UNGATED_REGISTERS ?= scripts/ungated_registers.txt

clock-gating:
	$(need_stage)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(CHECK_DB) GATING_REASONS=$(UNGATED_REGISTERS) GATING_REPORT=$(CHECKS_DIR)/clock_gating.rpt \
	  $(call layout,scripts/clock_gating.tcl) > $(CHECKS_DIR)/clock_gating.log 2>&1; status=$$?; \
	  grep -E '^clock gating|^Error' $(CHECKS_DIR)/clock_gating.log; exit $$status

# leakage by threshold voltage at each corner: a measurement with no limit, outside 'checks'
leakage:
	$(need_stage)
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow fast; do \
	  LEAK_DB=$(CHECK_DB) LEAK_CORNER=$$corner $(call layout,scripts/leakage.tcl) \
	    > $(CHECKS_DIR)/leakage_$$corner.log 2>&1; status=$$?; \
	  grep -E '^leakage|^Error' $(CHECKS_DIR)/leakage_$$corner.log; \
	  test $$status -eq 0 || exit $$status; \
	done

equivalence:
	$(need_stage)
	$(PROVE_EQUAL) $(CHECK_NETLIST)

# directed cases of the design review's open findings, against the listed misses
REVIEW_CASES = plain_after_commit plain_after_answer commit_under_loads lost_line_loads commit_under_stores \
  commit_under_mix commit_under_set_stores once_secured_regain snoop_between_scans held_once_snooped \
  once_regains_fill_entries entries_held_by_secured_misses fill_under_set_stores

review-cases:
	SIMULATE_TEST=$(SIMULATE_TEST) SIMULATE_LOGS=$(SIMULATE_LOGS) scripts/review_cases.sh tests/listed_misses.txt $(REVIEW_CASES)

# the bench's runs at 4 ways, which the release does not ship, against their listed misses
ways4-bench:
	SIMULATE_TEST=$(SIMULATE_TEST) SIMULATE_LOGS=$(SIMULATE_LOGS) scripts/ways4_bench.sh tests/listed_misses_ways4.txt

# directed cases of the findings fixed since each release, on its RTL and on this one, outside CI
FIXED_SINCE_1_1 = f11_lost_line_loads f20_rollback_install f20_rollback_waiting f20_rollback_load_alloc \
  f20_rollback_miss_id f20_rollback_snoop f20_rollback_cycle_snoop f21_once_rollback_check \
  f22_snoop_during_refetch f23_commit_once_own f24_commit_abort_in_s3 f25_plain_kill_mark \
  f26_castout_job_order f26_castout_turn_order f27_aborted_answer_order f28_victim_wait f29_clean_done_victim \
  f30_castout_snoop_hold f31_clean_way_victim
FIXED_SINCE_1_2 = f32_once_check_clean_pending f33_parity_abort_line_order f34_once_check_refetch_way \
  f35_once_store_snooped_to_s f35_full_entries_give_up f36_once_check_clean_done

fixed-cases:
	SIMULATE_TEST=$(SIMULATE_TEST) SIMULATE_LOGS=$(SIMULATE_LOGS) scripts/fixed_cases.sh v1.1 $(FIXED_SINCE_1_1); \
	  first=$$?; \
	  SIMULATE_TEST=$(SIMULATE_TEST) SIMULATE_LOGS=$(SIMULATE_LOGS) scripts/fixed_cases.sh v1.2 $(FIXED_SINCE_1_2); \
	  test $$first -eq 0 -a $$? -eq 0
