BUILD ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MESSAGE_MUTANTS := 1 2 3 4 5 8 9 10 11 12 13 14 15 16 17 18 19
PIPELINE_MUTANTS := 1 2 3 6 7

CHECKS := message_one_engine message_two_engines pipeline
MUTANTS := $(MESSAGE_MUTANTS:%=message_mutant%) $(PIPELINE_MUTANTS:%=pipeline_mutant%)

.PHONY: all checks mutants FORCE
.SECONDARY:

all: checks mutants

checks: $(CHECKS:%=$(BUILD)/%.pass)

mutants: $(MUTANTS:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

# MODEL SIZES
$(BUILD)/message_one_engine.m: message.m | $(BUILD)
	cp $< $@

$(BUILD)/message_two_engines.m: message.m | $(BUILD)
	sed -e 's/^  NE: 1;/  NE: 2;/' -e 's/^  RUNS: 2;/  RUNS: 1;/' -e 's/^  DQ: 3;/  DQ: 5;/' $< > $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/message_mutant%.m: message.m | $(BUILD)
	sed 's/^  MUTANT: 0;/  MUTANT: $*;/' $< > $@

$(BUILD)/pipeline_mutant%.m: pipeline.m | $(BUILD)
	sed 's/^  MUTANT: 0;/  MUTANT: $*;/' $< > $@

# VERIFIERS
# Mutants run on one thread, so the search is breadth first and each gives its shortest counterexample.
$(BUILD)/message%: DEADLOCK := stuck
$(BUILD)/pipeline%: DEADLOCK := stuttering
$(BUILD)/%: SEARCH_THREADS = $(THREADS)
$(BUILD)/message_mutant%: SEARCH_THREADS = 1
$(BUILD)/pipeline_mutant%: SEARCH_THREADS = 1

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) --threads $(SEARCH_THREADS) --deadlock-detection $(DEADLOCK) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# RUNS
# A run that times out or crashes fails, and so does a mutant that is not caught.
$(BUILD)/%.pass: $(BUILD)/% FORCE
	timeout $(TIMEOUT) $< > $<.log 2>&1
	grep -q "No error found" $<.log
	@echo "$*: $$(grep 'states,' $<.log | tr -s ' \t' ' ')"
	@grep 'cover ".*" hit' $<.log || true
	touch $@

$(BUILD)/%.caught: $(BUILD)/% FORCE
	rm -f $@
	timeout $(TIMEOUT) $< > $<.log 2>&1; test $$? -eq 1
	grep -q "1 error(s) found" $<.log
	@echo "$*: $$(grep -m1 -A2 'error trace' $<.log | tail -1 | sed 's/^[ \t]*//')"
	touch $@

FORCE:
