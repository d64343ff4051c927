include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
THREADS      ?= 4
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

.PHONY: all synth floorplan place early check-floorplan bench model signoff ci clean-flow FORCE

all: place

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

clean-flow:
	rm -rf $(BUILD)
