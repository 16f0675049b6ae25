RUMUR = rumur
CC = cc
CFLAGS = -std=c11 -O2 -mcx16
LDLIBS = -lpthread
THREADS = 4
# seconds a run may take before it counts as failed
LIMIT = 300
BUILD = ../build/model

MESSAGE_RULES = ONCE_GRANTS ONCE_DROPS_TRACKED NO_DATA_FROM_TX_WRITE SECURE_AT_COMMIT \
	ASCENDING_SECURE CLEAN_HOLDS SNOOP_CHECKS_PENDING_WAY L2_DROPS_REUSED_WAY \
	ONCE_MARKS_TRACKED L2_SNOOPS_REFETCH PLAIN_STORE_ABORTS ONCE_HELD_WHILE_SECURING \
	REJECT_WHILE_SCANNING ONCE_WAITS_FOR_CLEAN
PIPELINE_RULES = LIVE_STATE_IN_S3 LIVE_FLAGS_IN_S3 CANCEL_S3_STORE S3_WORDS_IN_SNOOP \
	READ_CYCLE_BYPASS FORWARD_AFTER_WRITE ABORT_DROPS_IN_FLIGHT COMMIT_WAITS_FOR_STORES \
	ANNOUNCE_STOLEN REPLAY_HOLDS_LINE LOAD_HIT_NEEDS_S2_HIT COMMIT_SEES_SNOOP

RUNS = messages messages-one-line pipeline

.PHONY: all $(RUNS) cases clean
.SECONDARY:
all: $(RUNS)

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m $(BUILD)/pipeline.m: $(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# the message model again at one line and one way, with no limit on accesses
$(BUILD)/messages-one-line.m: messages.m | $(BUILD)
	sed -e 's/^  LINES: 2;/  LINES: 1;/' -e 's/^  WAYS: 2;/  WAYS: 1;/' \
	    -e 's/^  BUDGET: 2;/  BUDGET: 0;/' $< > $@
	grep -q '^  BUDGET: 0;' $@

# the pipeline model always has a clock rule to fire, so its watchdog stands in for deadlock detection
$(BUILD)/pipeline.c: RUMUR_FLAGS = --deadlock-detection off

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(RUNS): %: $(BUILD)/%.verifier
	@echo "$* started $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -60 $(BUILD)/$*.log; echo "$* failed (exit $$status)"; exit 1; fi
	@grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no result in the log"; exit 1; }
	@echo "$*: $$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | tr -s ' \t' ' ')"

# each rule turned off must give its counterexample; a pass or a time-out fails
cases: $(addprefix case-messages-,$(MESSAGE_RULES)) $(addprefix case-pipeline-,$(PIPELINE_RULES))

case-messages-% case-pipeline-%: RULE = $*

case-messages-%: messages.m | $(BUILD)
	sed 's/^  $(RULE): true;/  $(RULE): false;/' $< > $(BUILD)/$@.m
	grep -q '^  $(RULE): false;' $(BUILD)/$@.m
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c $(LDLIBS)
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; test $$? -eq 1 || { echo "$@: no counterexample"; exit 1; }
	@echo "$@: $$(grep -A2 'error trace for the error' $(BUILD)/$@.log | sed -n 3p | tr -s ' \t' ' ')"

case-pipeline-%: pipeline.m | $(BUILD)
	sed 's/^  $(RULE): true;/  $(RULE): false;/' $< > $(BUILD)/$@.m
	grep -q '^  $(RULE): false;' $(BUILD)/$@.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c $(LDLIBS)
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; test $$? -eq 1 || { echo "$@: no counterexample"; exit 1; }
	@echo "$@: $$(grep -A2 'error trace for the error' $(BUILD)/$@.log | sed -n 3p | tr -s ' \t' ' ')"

clean:
	rm -rf $(BUILD)
