BUILD ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

# The message model runs in three configurations, each with one engine.
# cancel: a failed PI check, two runs of each exchange and no reset.
# reset: one reset of any kind, one run of each exchange and no failed check.
# restart: as reset with two runs, but fewer frames and aligned reads only.
CANCEL_MUTANTS := 2 8 12 13 14 15 16 17 18 19 20 21 22 23 24 25
RESET_MUTANTS := 1 3 4 5 9 11
RESTART_MUTANTS := 6 7 10
PIPELINE_MUTANTS := 1 2 3 6 7

CHECKS := message_cancel message_reset message_restart pipeline
MUTANTS := $(CANCEL_MUTANTS:%=message_cancel_mutant%) $(RESET_MUTANTS:%=message_reset_mutant%) \
  $(RESTART_MUTANTS:%=message_restart_mutant%) $(PIPELINE_MUTANTS:%=pipeline_mutant%)

.PHONY: all checks mutants FORCE
.SECONDARY:

all: checks mutants

checks: $(CHECKS:%=$(BUILD)/%.pass)

mutants: $(MUTANTS:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

# MODEL SIZES
# Covers of the events that a configuration leaves out are deleted with them.
CANCEL_SIZE := -e 's/^  RESETS: 1;/  RESETS: 0;/' -e 's/^  RUNS: 1;/  RUNS: 2;/' -e '/^cover "final message repeated/d' -e '/^cover "old beat dropped/d'
RESET_SIZE := -e 's/^  PI_FAILS: 1;/  PI_FAILS: 0;/' -e '/^cover "failed check cancels/d' -e '/^cover "beat of a cancelled/d'
RESTART_SIZE := $(RESET_SIZE) -e 's/^  RUNS: 1;/  RUNS: 2;/' -e 's/^  NF: 3;/  NF: 2;/' -e 's/^  NG: 2;/  NG: 1;/' \
  -e 's/^  UNALIGNED: true;/  UNALIGNED: false;/' -e '/^cover "three frames/d' -e '/^cover "beat held/d'

$(BUILD)/message_cancel.m: message.m | $(BUILD)
	sed $(CANCEL_SIZE) $< > $@

$(BUILD)/message_reset.m: message.m | $(BUILD)
	sed $(RESET_SIZE) $< > $@

$(BUILD)/message_restart.m: message.m | $(BUILD)
	sed $(RESTART_SIZE) $< > $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/message_cancel_mutant%.m: message.m | $(BUILD)
	sed $(CANCEL_SIZE) -e 's/^  MUTANT: 0;/  MUTANT: $*;/' $< > $@

$(BUILD)/message_reset_mutant%.m: message.m | $(BUILD)
	sed $(RESET_SIZE) -e 's/^  MUTANT: 0;/  MUTANT: $*;/' $< > $@

$(BUILD)/message_restart_mutant%.m: message.m | $(BUILD)
	sed $(RESTART_SIZE) -e 's/^  MUTANT: 0;/  MUTANT: $*;/' $< > $@

$(BUILD)/pipeline_mutant%.m: pipeline.m | $(BUILD)
	sed 's/^  MUTANT: 0;/  MUTANT: $*;/' $< > $@

# VERIFIERS
# Mutants run on one thread, so the search is breadth first and each gives its shortest counterexample.
$(BUILD)/message%: DEADLOCK := stuck
$(BUILD)/pipeline%: DEADLOCK := stuttering
$(BUILD)/%: SEARCH_THREADS = $(THREADS)
$(BUILD)/message_cancel_mutant%: SEARCH_THREADS = 1
$(BUILD)/message_reset_mutant%: SEARCH_THREADS = 1
$(BUILD)/message_restart_mutant%: SEARCH_THREADS = 1
$(BUILD)/pipeline_mutant%: SEARCH_THREADS = 1

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) --threads $(SEARCH_THREADS) --deadlock-detection $(DEADLOCK) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# RUNS
# A run that times out or crashes fails, and so does a mutant that is not caught.
$(BUILD)/%.pass: $(BUILD)/% FORCE
	rm -f $@
	timeout $(TIMEOUT) $< > $<.log 2>&1
	grep -q "No error found" $<.log
	@echo "$*: $$(grep 'states,' $<.log | tr -s ' \t' ' ')"
	@grep 'cover ".*" hit' $<.log || true
	touch $@

$(BUILD)/%.caught: $(BUILD)/% FORCE
	rm -f $@
	timeout $(TIMEOUT) $< > $<.log 2>&1; test $$? -eq 1
	grep -q "1 error(s) found" $<.log
	@echo "$*: $$(grep -m1 -A2 'error trace' $<.log | tail -1 | sed 's/^[ \t]*//') ($$(grep 'states,' $<.log | tr -s ' \t' ' ' | sed 's/^ //'))"
	touch $@

FORCE:
