include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
THREADS      ?= 12
ENGINES      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build/flow
SYNTH_DIR    := $(BUILD)/synth
DESIGN_TOP   := fctx
MACROS       := fakeregfile_128x64 fakeram_256x64 fakeram7_256x32

# SOURCES FROM design.json
design_key    = $(shell python3 -c 'import json,sys; d=json.load(open("design.json")); v=d.get("$(1)") or []; print(" ".join(v))' 2>/dev/null)
# The macros' simulation models stay out of synthesis, which reads their Liberty.
DESIGN_FILES ?= $(filter-out rtl/models/%,$(call design_key,files))
DESIGN_INC   ?= $(call design_key,inc)

SDC_MODES    := func shift capture
SDC_FILES    := $(wildcard constraints/*.sdc)
FLOW_SCRIPTS  = flow/setup.tcl flow/scan.tcl
NETLIST      := $(SYNTH_DIR)/$(DESIGN_TOP).v

PLACE_DENSITY ?= 0.70
export PLACE_DENSITY
export THREADS PLATFORM_DIR DESIGN_TOP DESIGN_FILES DESIGN_INC MACROS SYNTH_DIR
export DESIGN_PARAMETERS = ENGINES $(ENGINES)
export FLOW_DIR   = $(CURDIR)/flow
export FLOW_BUILD = $(CURDIR)/$(BUILD)
export SDC_FILE   = $(CURDIR)/constraints/func.sdc
export NETLIST_FILE = $(CURDIR)/$(NETLIST)

.PHONY: all synth floorplan place ir early check-floorplan check-cases picture picture-route bench model signoff ci ci-function ci-mutants ci-place ci-early ci-check-floorplan ci-check-cases ci-route ci-route-cases check-route check-route-cases check-floorplan-routed check-cases-routed tool-versions clean-flow FORCE

all: place

# The own checks name the flow's results, so they follow BUILD.
include scripts/own.mk

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes: each stamp
# holds the sums of its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(DESIGN_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,ENGINES=$(ENGINES))

$(BUILD)/floorplan.stamp: FORCE $(NETLIST)
	$(call stamp,$(NETLIST) $(SDC_FILES) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl,)

$(BUILD)/place.stamp: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb $(SDC_FILES) $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl,)

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(BUILD)/synth.stamp
	@test -n "$(DESIGN_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# FLOORPLAN
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	NETLIST=$(CURDIR)/$(NETLIST) $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	grep -h "^FLOORPLAN\|^PINS\|^SCAN" $(BUILD)/floorplan.log

# PLACEMENT
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(PNR_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	grep -h "^PLACE\|^SCAN" $(BUILD)/place.log

# EARLY SIGN-OFF ON THE PLACED DEF
early: $(BUILD)/place.odb
	signoff run signoff/fctx.toml --early $(BUILD)/place.def --out $(BUILD)/early -j $(THREADS)

# FLOORPLAN AND SCAN CHECK
# The check prints its last line only when it has run to the end.
CHECK_RUN = CHECK_STAGE=$(1) CHECK_DEF=$(2) $(VIEW_RUN) scripts/check_floorplan.tcl > $(3) 2>&1 && status=0 || status=$$?; grep "^CHECK" $(3); grep -q "^CHECK finished" $(3) && test $$status -eq 0
check-floorplan: $(BUILD)/place.odb
	mkdir -p $(BUILD)/check
	$(call CHECK_RUN,floorplan,$(BUILD)/floorplan.def,$(BUILD)/check/floorplan.log)
	$(call CHECK_RUN,placed,$(BUILD)/place.def,$(BUILD)/check/placed.log)

check-floorplan-routed: $(BUILD)/eco.odb
	mkdir -p $(BUILD)/check
	$(call CHECK_RUN,routed,$(BUILD)/eco.def,$(BUILD)/check/routed.log)

# Each case damages the placed design, and the check must fail on the named item.
CASES = rotated_macro:macros swapped_ports:pins mixed_chain:chains
check-cases: $(BUILD)/place.odb
	mkdir -p $(BUILD)/cases
	for entry in $(CASES); do \
	  name=$${entry%%:*}; item=$${entry##*:}; \
	  CASE_DIR=$(CURDIR)/tests/cases CASE_DEF=$(BUILD)/place.def CASE_OUT=$(BUILD)/cases/$$name.def $(VIEW_RUN) tests/cases/$$name.tcl > $(BUILD)/cases/$$name.make.log 2>&1 || { echo "case $$name could not be built"; exit 1; }; \
	  CHECK_STAGE=placed CHECK_DEF=$(BUILD)/cases/$$name.def $(VIEW_RUN) scripts/check_floorplan.tcl > $(BUILD)/cases/$$name.log 2>&1 && { echo "case $$name passed the check"; exit 1; }; \
	  grep -q "^CHECK finished" $(BUILD)/cases/$$name.log || { echo "case $$name: the check did not run to the end"; exit 1; }; \
	  grep -q "^CHECK $$item *FAIL" $(BUILD)/cases/$$name.log || { echo "case $$name: no failure on $$item"; exit 1; }; \
	  echo "case $$name fails on $$item as it must"; \
	done

# The routed case damages the routed design, and the routed check must fail.
ROUTED_CASES = high_wire:layers
check-cases-routed: $(BUILD)/eco.odb
	mkdir -p $(BUILD)/cases
	for entry in $(ROUTED_CASES); do \
	  name=$${entry%%:*}; item=$${entry##*:}; \
	  CASE_DIR=$(CURDIR)/tests/cases CASE_DEF=$(BUILD)/eco.def CASE_OUT=$(BUILD)/cases/$$name.def $(VIEW_RUN) tests/cases/$$name.tcl > $(BUILD)/cases/$$name.make.log 2>&1 || { echo "case $$name could not be built"; exit 1; }; \
	  CHECK_STAGE=routed CHECK_DEF=$(BUILD)/cases/$$name.def $(VIEW_RUN) scripts/check_floorplan.tcl > $(BUILD)/cases/$$name.log 2>&1 && { echo "case $$name passed the check"; exit 1; }; \
	  grep -q "^CHECK finished" $(BUILD)/cases/$$name.log || { echo "case $$name: the check did not run to the end"; exit 1; }; \
	  grep -q "^CHECK $$item *FAIL" $(BUILD)/cases/$$name.log || { echo "case $$name: no failure on $$item"; exit 1; }; \
	  echo "case $$name fails on $$item as it must"; \
	done

# ROUTING CHECK
# Router violations and routed slack in every mode and corner, each unless
# signoff/pending lists it, and the bad logs that must fail it.
check-route: $(BUILD)/eco.odb
	tclsh scripts/check_route.tcl $(BUILD)/eco.log signoff/pending

check-route-cases:
	mkdir -p $(BUILD)/cases
	for name in route_violations route_negative_hold; do \
	  tclsh scripts/check_route.tcl tests/cases/$$name.log /dev/null > $(BUILD)/cases/$$name.log 2>&1 && { echo "case $$name passed the check"; exit 1; }; \
	  grep -q "^CHECK finished with [1-9]" $(BUILD)/cases/$$name.log || { echo "case $$name: the check did not run to the end"; exit 1; }; \
	  echo "case $$name fails as it must"; \
	done
	tclsh scripts/check_route.tcl tests/cases/route_clean.log /dev/null > $(BUILD)/cases/route_clean.log 2>&1 || { echo "case route_clean failed the check"; exit 1; }

# LAYOUT PICTURE
picture: $(BUILD)/place.odb
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(BUILD)/place.png $(VIEW_RUN) flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo "wrote $(BUILD)/place.png"

picture-route: $(BUILD)/eco.odb
	PICTURE_DEF=$(BUILD)/eco.def PICTURE_PNG=$(BUILD)/route.png $(VIEW_RUN) flow/picture.tcl > $(BUILD)/picture-route.log 2>&1
	@echo "wrote $(BUILD)/route.png"

# TESTBENCH
# Each run of design.json's bench, on the RTL with the macros' models.
bench_key = $(shell python3 -c 'import json; b=json.load(open("design.json")).get("bench") or {}; v=b.get("$(1)") or []; print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)
BENCH_TOP   = $(call bench_key,top)
BENCH_FILES = $(call bench_key,files)
bench: $(CELL_MODELS)
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench"; exit 1; }
	mkdir -p $(BUILD)/bench
	python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BUILD)/bench/runs.txt
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_'); \
	  $(SIM_RUN) $(CELL_MODELS) $(DESIGN_FILES) $(BENCH_FILES) --top $(BENCH_TOP) $$plusargs > $(BUILD)/bench/$$name.log 2>&1 || { tail -20 $(BUILD)/bench/$$name.log; exit 1; }; \
	  tail -1 $(BUILD)/bench/$$name.log | grep -q "BENCH PASS" || { echo "$$plusargs: no BENCH PASS"; exit 1; }; \
	  echo "bench $$plusargs: BENCH PASS"; \
	done < $(BUILD)/bench/runs.txt

# PROTOCOL MODELS
model:
	$(MAKE) -C model

# SIGN-OFF
# The whole sign-off run on the latest layout, then the project's own checks.
SIGNOFF_JOBS ?= 4
signoff: gds
	signoff run signoff/fctx.toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff
	$(MAKE) check-floorplan check-floorplan-routed check-cases check-cases-routed check-own check-own-cases

# CONTINUOUS INTEGRATION
# Lock, design, bench, coverage and mutation checks run in the background
# beside the flow, which goes at full size as far as it goes, with the early
# sign-off on the placed DEF, the floorplan and scan check, the routing check
# and the equivalence proof. Every step runs even after a failure, and any
# failure fails the whole. The flow keeps THREADS, so it repeats exactly.
# The mutation check is a sign-off run of its own, beside the one of the
# other function checks. In one run its bench model compiled only after the
# bench check's, and each compile takes about three minutes.
FUNCTION_THREADS ?= 2
MUTANT_THREADS   ?= 6
CI_STEPS  = place early check-floorplan check-cases route route-cases equiv
CI_CHECKS = function mutants
ci:
	mkdir -p $(BUILD)
	rm -f $(foreach check,$(CI_CHECKS),$(BUILD)/ci-$(check).status)
	failed=""; \
	for check in $(CI_CHECKS); do \
	  { start=$$(date +%s); $(MAKE) --no-print-directory ci-$$check > $(BUILD)/ci-$$check.log 2>&1 && status=0 || status=$$?; \
	    echo "CI $$check took $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci-$$check.log; echo $$status > $(BUILD)/ci-$$check.status; } & \
	done; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-$$step || failed="$$failed $$step"; \
	  echo "CI $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	wait || true; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  cat $(BUILD)/ci-$$check.log; \
	  test "$$(cat $(BUILD)/ci-$$check.status 2>/dev/null)" = 0 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

ci-function:
	signoff run signoff/fctx.toml --only lock,design,bench,coverage --out $(BUILD)/ci-function -j $(FUNCTION_THREADS)
ci-mutants:
	signoff run signoff/fctx.toml --only mutants --out $(BUILD)/ci-mutants -j $(MUTANT_THREADS)
ci-place: place
ci-early: early
ci-check-floorplan: check-floorplan
ci-check-cases: check-cases
ci-route: check-route check-floorplan-routed
ci-route-cases: check-route-cases

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)

# IR ESTIMATE ON THE FLOORPLAN GRID
ir: $(BUILD)/ir/report.txt
$(BUILD)/ir/report.txt: $(BUILD)/floorplan.odb flow/ir_estimate.tcl
	mkdir -p $(@D)
	$(PNR_RUN) flow/ir_estimate.tcl > $(BUILD)/ir/ir.log 2>&1 || { tail -30 $(BUILD)/ir/ir.log; exit 1; }
	grep -h "^IR\|Worst\|Average\|PSM-00[0-9][0-9]" $(BUILD)/ir/ir.log | grep -v "PSM-0039" > $@
	cat $@

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts route eco gds

$(BUILD)/cts.stamp: FORCE $(BUILD)/place.odb
	$(call stamp,$(BUILD)/place.odb $(SDC_FILES) flow/setup.tcl flow/cts.tcl,)

$(BUILD)/route.stamp: FORCE $(BUILD)/cts.odb
	$(call stamp,$(BUILD)/cts.odb $(SDC_FILES) flow/setup.tcl flow/route.tcl,)

$(BUILD)/eco.stamp: FORCE $(BUILD)/route.odb
	$(call stamp,$(BUILD)/route.odb $(SDC_FILES) flow/setup.tcl flow/eco.tcl,)

$(BUILD)/final.stamp: FORCE $(BUILD)/eco.odb
	$(call stamp,$(BUILD)/eco.odb flow/final.tcl flow/gds_merge.py,)

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	grep -h "^CTS" $(BUILD)/cts.log

route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(PNR_RUN) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	grep -h "^ROUTE" $(BUILD)/route.log

eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(PNR_RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -30 $(BUILD)/eco.log; exit 1; }
	grep -h "^ECO" $(BUILD)/eco.log

gds: $(BUILD)/fctx.gds
$(BUILD)/fctx.gds: $(BUILD)/final.stamp
	$(PNR_RUN) flow/final.tcl > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	grep -h "^FINAL" $(BUILD)/final.log

# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty models, netlists, SPEF and the constraints of
# every mode, each at its corner in a session of its own, from the final
# database. A view that cannot be written stops the target.
HANDOFF      ?= build/handoff
REPORTS      ?= build/reports
VIEW_CORNERS := SS FF TT
MODEL_CORNERS := SS FF TT
export HANDOFF_DIR     = $(CURDIR)/$(HANDOFF)
export REPORTS_DIR     = $(CURDIR)/$(REPORTS)
export CONSTRAINTS_DIR = $(CURDIR)/constraints
export HANDOFF_SOURCE  = commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo " with uncommitted changes")
HANDOFF_STEP = $(PNR_RUN) $(1) > $(HANDOFF)/logs/$(2).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(2).log; echo "handoff: $(2) failed"; exit 1; }

.PHONY: handoff check-views check-views-cases reports timing-summary pulse

handoff: gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/gds
	$(call HANDOFF_STEP,flow/abstract.tcl,abstract)
	grep -h "^LEF" $(HANDOFF)/logs/abstract.log
	klayout -zz -rd gds=$(BUILD)/fctx.gds -rd lef=$(HANDOFF)/lef/fctx.lef -r scripts/check_gds_notch.py > $(HANDOFF)/logs/gds.log 2>&1 || { cat $(HANDOFF)/logs/gds.log; echo "handoff: the GDS has shapes in the notch"; exit 1; }
	grep -h "^GDS" $(HANDOFF)/logs/gds.log
	cp $(BUILD)/fctx.gds $(HANDOFF)/gds/fctx.gds
	$(call HANDOFF_STEP,flow/spef.tcl,spef)
	for mode in $(SDC_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(call HANDOFF_STEP,flow/handoff_sdc.tcl,sdc_$${mode}_$$corner); \
	  grep -h "^SDC" $(HANDOFF)/logs/sdc_$${mode}_$$corner.log; \
	done; done
	for corner in $(MODEL_CORNERS); do \
	  VIEW_CORNER=$$corner $(call HANDOFF_STEP,flow/timing_model.tcl,model_$$corner); \
	done
	$(call HANDOFF_STEP,flow/netlists.tcl,netlists)
	grep -h "^NETLIST" $(HANDOFF)/logs/netlists.log
	$(MAKE) --no-print-directory check-views

# Each view is held to the final netlist's ports, and each constraint file
# is read back at its corner, where any warning fails it.
check-views:
	tclsh scripts/check_views.tcl $(HANDOFF) $(BUILD)/final.v
	failed=0; \
	for mode in $(SDC_MODES); do for corner in $(VIEW_CORNERS); do \
	  log=$(HANDOFF)/logs/check_sdc_$${mode}_$$corner.log; \
	  CHECK_MODE=$$mode CHECK_SDC=$(HANDOFF)/sdc/fctx_$${mode}_$$corner.sdc VIEW_CORNER=$$corner $(PNR_RUN) scripts/check_sdc.tcl > $$log 2>&1 || failed=1; \
	  grep -h "^VIEWS" $$log || { echo "VIEWS sdc read $$mode $$corner FAIL  no result"; failed=1; }; \
	  if grep -h "WARNING STA\|ERROR" $$log; then echo "VIEWS sdc read $$mode $$corner FAIL  warnings"; failed=1; fi; \
	done; done; \
	test $$failed -eq 0

# One case removes a pin and fills the notch in a copy of the abstract, one
# swaps two FC-1 pins in it, one names a port that does not exist in a copy
# of the func constraints, one draws a box in the notch of a copy of the GDS,
# one puts the SS model in place of the FF model, and one gives the SS
# model's constraints a port driver. Each must fail its check on the named
# item.
check-views-cases:
	rm -rf $(HANDOFF)/cases
	mkdir -p $(HANDOFF)/cases/views
	klayout -zz -rd gds=$(HANDOFF)/gds/fctx.gds -rd out=$(HANDOFF)/cases/notch_shape.gds -r tests/cases/notch_shape_gds.py
	klayout -zz -rd gds=$(HANDOFF)/cases/notch_shape.gds -rd lef=$(HANDOFF)/lef/fctx.lef -r scripts/check_gds_notch.py > $(HANDOFF)/cases/notch_shape.log 2>&1 && { echo "case notch_shape passed the check"; exit 1; } || true
	grep -q "^GDS top fctx, .* [1-9][0-9]* shapes in it" $(HANDOFF)/cases/notch_shape.log || { echo "case notch_shape: no shape found in the notch"; exit 1; }
	@echo "case notch_shape fails with $$(grep -o '[0-9]* shapes in it' $(HANDOFF)/cases/notch_shape.log) as it must"
	rm $(HANDOFF)/cases/notch_shape.gds
	cp -r $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/sdc $(HANDOFF)/spef $(HANDOFF)/netlist $(HANDOFF)/work $(HANDOFF)/cases/views/
	CASE_LEF=$(HANDOFF)/cases/views/lef/fctx.lef tclsh tests/cases/filled_notch_lef.tcl
	tclsh scripts/check_views.tcl $(HANDOFF)/cases/views $(BUILD)/final.v > $(HANDOFF)/cases/filled_notch_lef.log 2>&1 && { echo "case filled_notch_lef passed the check"; exit 1; } || true
	grep -q "^VIEWS finished with [1-9]" $(HANDOFF)/cases/filled_notch_lef.log || { echo "case filled_notch_lef: the check did not run to the end"; exit 1; }
	grep -q "^VIEWS lef ports *FAIL" $(HANDOFF)/cases/filled_notch_lef.log && grep -q "^VIEWS lef notched obstructions *FAIL" $(HANDOFF)/cases/filled_notch_lef.log || { echo "case filled_notch_lef: no failure on the pins and the notch"; exit 1; }
	@echo "case filled_notch_lef fails on the pins and the notch as it must"
	cp $(HANDOFF)/lef/fctx.lef $(HANDOFF)/cases/views/lef/fctx.lef
	CASE_LEF=$(HANDOFF)/cases/views/lef/fctx.lef tclsh tests/cases/swapped_lef_pins.tcl
	tclsh scripts/check_views.tcl $(HANDOFF)/cases/views $(BUILD)/final.v > $(HANDOFF)/cases/swapped_lef_pins.log 2>&1 && { echo "case swapped_lef_pins passed the check"; exit 1; } || true
	grep -q "^VIEWS finished with [1-9]" $(HANDOFF)/cases/swapped_lef_pins.log || { echo "case swapped_lef_pins: the check did not run to the end"; exit 1; }
	grep -q "^VIEWS lef notch west order *FAIL" $(HANDOFF)/cases/swapped_lef_pins.log || { echo "case swapped_lef_pins: no failure on the pin order"; exit 1; }
	@echo "case swapped_lef_pins fails on the notch west order as it must"
	sed 's/fc\*_tx_ready/fc*_tx_go/' $(HANDOFF)/sdc/fctx_func_SS.sdc > $(HANDOFF)/cases/unknown_port.sdc
	CHECK_MODE=func CHECK_SDC=$(HANDOFF)/cases/unknown_port.sdc VIEW_CORNER=SS $(PNR_RUN) scripts/check_sdc.tcl > $(HANDOFF)/cases/unknown_port.log 2>&1 || true
	grep -q "WARNING STA" $(HANDOFF)/cases/unknown_port.log || { echo "case unknown_port passed the check"; exit 1; }
	@echo "case unknown_port fails on $$(grep -m1 -o 'port .* not found' $(HANDOFF)/cases/unknown_port.log) as it must"
	cp $(HANDOFF)/lef/fctx.lef $(HANDOFF)/cases/views/lef/fctx.lef
	cp $(HANDOFF)/lib/fctx_SS.lib $(HANDOFF)/cases/views/lib/fctx_FF.lib
	tclsh scripts/check_views.tcl $(HANDOFF)/cases/views $(BUILD)/final.v > $(HANDOFF)/cases/slow_model_as_fast.log 2>&1 && { echo "case slow_model_as_fast passed the check"; exit 1; } || true
	grep -q "^VIEWS finished with [1-9]" $(HANDOFF)/cases/slow_model_as_fast.log || { echo "case slow_model_as_fast: the check did not run to the end"; exit 1; }
	grep -q "^VIEWS liberty FF conditions *FAIL" $(HANDOFF)/cases/slow_model_as_fast.log && grep -q "^VIEWS liberty corner order *FAIL" $(HANDOFF)/cases/slow_model_as_fast.log || { echo "case slow_model_as_fast: no failure on the FF conditions and the corner order"; exit 1; }
	@echo "case slow_model_as_fast fails on the FF conditions and the corner order as it must"
	cp $(HANDOFF)/lib/fctx_FF.lib $(HANDOFF)/cases/views/lib/fctx_FF.lib
	echo "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports link_clk]" >> $(HANDOFF)/cases/views/work/fctx_func_SS_model.sdc
	tclsh scripts/check_views.tcl $(HANDOFF)/cases/views $(BUILD)/final.v > $(HANDOFF)/cases/driven_model_sdc.log 2>&1 && { echo "case driven_model_sdc passed the check"; exit 1; } || true
	grep -q "^VIEWS finished with [1-9]" $(HANDOFF)/cases/driven_model_sdc.log || { echo "case driven_model_sdc: the check did not run to the end"; exit 1; }
	grep -q "^VIEWS model sdc SS *FAIL" $(HANDOFF)/cases/driven_model_sdc.log || { echo "case driven_model_sdc: no failure on the SS model constraints"; exit 1; }
	@echo "case driven_model_sdc fails on the SS model constraints as it must"

# TIMING REPORTS
# Setup and hold of every mode at every sign-off corner on the final
# database, from the project's constraints, with the hand-off parasitics.
reports: handoff
	mkdir -p $(REPORTS)
	for mode in $(SDC_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR_RUN) flow/reports.tcl > $(REPORTS)/$${mode}_$$corner.log 2>&1 || { tail -20 $(REPORTS)/$${mode}_$$corner.log; echo "reports: $$mode $$corner failed"; exit 1; }; \
	  grep -h "worst" $(REPORTS)/$${mode}_$$corner.summary; \
	done; done

# The run record of the reports. RUN names the routed run and RUN_COMMIT
# the commit that built it.
RUN ?= route-0692-s
RUN_COMMIT ?= 86bfe4b
timing-summary:
	tclsh scripts/timing_summary.tcl $(REPORTS) $(RUN) $(RUN_COMMIT) "$$(git rev-parse --short HEAD)" > runs/timing-reports.rst.new
	mv runs/timing-reports.rst.new runs/timing-reports.rst

# CONTROLLER PULSES ON THE FINAL NETLIST
pulse:
	$(MAKE) --no-print-directory check-pulse OWN_NETLIST=$(BUILD)/final.v
