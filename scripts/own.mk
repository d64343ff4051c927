# Include this file after tools/tools.mk, whose commands it uses.
include tools/own.mk

OWN_BUILD    ?= build/own
OWN_NETLIST  ?= $(BUILD)/eco.v
SRAM_MODELS  := $(wildcard rtl/models/*.sv)
KIT_MODELS   := $(PLATFORM_DIR)/verilog/stdcell
CELL_GROUPS  := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
CELL_MODELS  := $(foreach flavour,L SL,$(foreach group,$(CELL_GROUPS) empty,$(OWN_BUILD)/models/cells_$(flavour)_$(group).v))

.PHONY: check-own check-own-cases check-pulse check-pulse-cases check-reset-unknown check-reset-unknown-cases check-staging-rows check-staging-rows-cases check-scan check-scan-cases check-clocks check-clocks-cases

check-own: check-pulse check-reset-unknown check-staging-rows check-scan check-clocks
check-own-cases: check-pulse-cases check-reset-unknown-cases check-staging-rows-cases check-scan-cases check-clocks-cases

# CELL MODELS
# The kit models its cells in one threshold flavour only. Copies renamed to
# the block's flavours (L and SL) are made in the build folder. Their flops
# and latches get 10 ps from clock to output, so that in a netlist without
# delays no flop behind a deeper clock branch takes its neighbour's new value.
$(OWN_BUILD)/models/cells_%.v: $(wildcard $(KIT_MODELS)/*.v)
	mkdir -p $(@D)
	flavour=$$(echo $* | cut -d_ -f1); group=$$(echo $* | cut -d_ -f2-); \
	source=$(KIT_MODELS)/asap7sc7p5t_$$group.v; \
	test "$$group" = empty && source=$(KIT_MODELS)/empty.v; \
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/\tbuf (\(QN\?\), int_fwire/\tbuf #0.01 (\1, int_fwire/' $$source > $@

# CONTROLLER PULSES ON THE NETLIST
# Pulse widths and counts at both controllers' outputs in func, shift and
# capture. The run passes only with a zero exit and a last line PULSE PASS.
PULSE_BENCH = tb/own/pulse_monitor.sv tb/own/controller_pulse_tb.sv
PULSE_RUN = test -f $(1) || { echo "no netlist $(1)"; exit 1; }; \
	$(NETLIST_SIM_RUN) --top controller_pulse_tb $(PULSE_BENCH) $(1) $(CELL_MODELS) $(SRAM_MODELS) > $(2) 2>&1 && status=0 || status=$$?
check-pulse: $(CELL_MODELS)
	mkdir -p $(OWN_BUILD)/pulse
	@echo "controller pulses on $(OWN_NETLIST)"
	$(call PULSE_RUN,$(OWN_NETLIST),$(OWN_BUILD)/pulse/pulse.log); \
	grep "PULSE" $(OWN_BUILD)/pulse/pulse.log; \
	test $$status -eq 0 && tail -1 $(OWN_BUILD)/pulse/pulse.log | grep -q "^PULSE PASS"

# Each case damages one controller in the netlist, and the bench must fail
# on the named window.
PULSE_CASES = open_pulse_gate:capture.0.link.trigger.link stuck_scan_select:shift.fab latchless_pulse_gate:pulse.[0-9]*.is.[0-9]*.ps.wide.where.346
check-pulse-cases: $(CELL_MODELS)
	mkdir -p $(OWN_BUILD)/pulse
	for entry in $(PULSE_CASES); do \
	  name=$${entry%%:*}; item=$${entry##*:}; \
	  CASE_NETLIST=$(OWN_NETLIST) CASE_OUT=$(OWN_BUILD)/pulse/$$name.v tclsh tests/cases/$$name.tcl || { echo "case $$name could not be built"; exit 1; }; \
	  $(call PULSE_RUN,$(OWN_BUILD)/pulse/$$name.v,$(OWN_BUILD)/pulse/$$name.log); \
	  test $$status -ne 0 || { echo "case $$name passed the pulse bench"; exit 1; }; \
	  tail -1 $(OWN_BUILD)/pulse/$$name.log | grep -q "^PULSE FAIL" || { echo "case $$name: the bench did not run to the end"; exit 1; }; \
	  grep -q "ERROR.*PULSE .*$$item" $(OWN_BUILD)/pulse/$$name.log || { echo "case $$name: no failure on $$item"; exit 1; }; \
	  echo "case $$name fails on $$item as it must"; \
	done

# CONTROL OUTPUTS AFTER RESET, FOUR-STATE RTL
# Every reset alone and together, at the specification's minimum length,
# from unknown flops. Passes only with a zero exit and a last line RESETX PASS.
RESET_BENCH = tb/own/reset_unknown_tb.sv
RESET_RUN = $(RTL_SIM_RUN) --top reset_unknown_tb $(RESET_BENCH) $(1) $(SRAM_MODELS) $(CELL_MODELS) > $(2) 2>&1 && status=0 || status=$$?
check-reset-unknown: $(CELL_MODELS)
	mkdir -p $(OWN_BUILD)/reset
	$(call RESET_RUN,$(DESIGN_FILES),$(OWN_BUILD)/reset/reset.log); \
	grep "RESETX" $(OWN_BUILD)/reset/reset.log; \
	test $$status -eq 0 && tail -1 $(OWN_BUILD)/reset/reset.log | grep -q "^RESETX PASS"

# Each case rewrites one RTL file, and the bench must fail on the named port.
RESET_CASES = held_out_valid:rtl/config_regs.sv:fabric_out_valid
check-reset-unknown-cases: $(CELL_MODELS)
	mkdir -p $(OWN_BUILD)/reset
	for entry in $(RESET_CASES); do \
	  name=$$(echo $$entry | cut -d: -f1); source=$$(echo $$entry | cut -d: -f2); item=$$(echo $$entry | cut -d: -f3); \
	  CASE_SOURCE=$$source CASE_OUT=$(OWN_BUILD)/reset/$$name.sv tclsh tests/cases/$$name.tcl || { echo "case $$name could not be built"; exit 1; }; \
	  files=$$(echo " $(DESIGN_FILES) " | sed "s# $$source # $(OWN_BUILD)/reset/$$name.sv #"); \
	  $(call RESET_RUN,$$files,$(OWN_BUILD)/reset/$$name.log); \
	  test $$status -ne 0 || { echo "case $$name passed the four-state bench"; exit 1; }; \
	  tail -1 $(OWN_BUILD)/reset/$$name.log | grep -q "^RESETX FAIL" || { echo "case $$name: the bench did not run to the end"; exit 1; }; \
	  grep -q "ERROR.*RESETX .*: $$item is" $(OWN_BUILD)/reset/$$name.log || { echo "case $$name: no failure on $$item"; exit 1; }; \
	  echo "case $$name fails on $$item as it must"; \
	done

# STAGING ROWS UNDER SPLIT REQUESTS, RTL
# The testbench's short_latency test (32 ns reads, beats reversed) with a
# probe on the staging ports beside it, which fails any write to a row that
# the engine has not finished reading. The probe names signals inside the
# design, so it runs here and not in the sign-off bench. Passes only with a
# zero exit, BENCH PASS and a last line ROWS PASS.
ROWS_BENCH = tb/fctx_ref_pkg.sv tb/fctx_tb.sv tb/own/staging_row_probe.sv
ROWS_RUN = $(RTL_SIM_RUN) --top fctx_tb --top staging_row_probe $(CELL_MODELS) $(DESIGN_FILES) $(SRAM_MODELS) $(ROWS_BENCH) +test=short_latency $(1) > $(2) 2>&1 && status=0 || status=$$?
check-staging-rows: $(CELL_MODELS)
	mkdir -p $(OWN_BUILD)/rows
	$(call ROWS_RUN,,$(OWN_BUILD)/rows/rows.log); \
	grep -E "^(ROWS|BENCH)" $(OWN_BUILD)/rows/rows.log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(OWN_BUILD)/rows/rows.log && tail -1 $(OWN_BUILD)/rows/rows.log | grep -q "^ROWS PASS"

# The fault switch keeps every read-out open, so the probe must fail on a
# staging write.
check-staging-rows-cases: $(CELL_MODELS)
	mkdir -p $(OWN_BUILD)/rows
	$(call ROWS_RUN,+probe_fault_keep,$(OWN_BUILD)/rows/probe_fault_keep.log); \
	test $$status -ne 0 || { echo "case probe_fault_keep passed the row probe"; exit 1; }; \
	tail -1 $(OWN_BUILD)/rows/probe_fault_keep.log | grep -q "^ROWS FAIL" || { echo "case probe_fault_keep: the bench did not run to the end"; exit 1; }; \
	grep -q "ERROR.*ROWS engine [0-9] bank [0-9]: staging write" $(OWN_BUILD)/rows/probe_fault_keep.log || { echo "case probe_fault_keep: no failure on a staging write"; exit 1; }; \
	echo "case probe_fault_keep fails on a staging write as it must"

# SCAN SHIFT THROUGH EVERY CHAIN ON THE NETLIST
# The chain table gives each chain's length and polarity, traced from
# scan_in to scan_out. The bench shifts a random pattern through all 32
# chains at once and passes only with a last line SCAN PASS.
SCAN_BENCH = tb/own/scan_shift_tb.sv
SCAN_TABLE_RUN = SCAN_NETLIST=$(1) SCAN_TABLE=$(2) $(VIEW_RUN) scripts/scan_chains.tcl > $(2).log 2>&1 && status=0 || status=$$?; grep "^SCAN" $(2).log; test $$status -eq 0
SCAN_RUN = $(NETLIST_SIM_RUN) --top scan_shift_tb $(SCAN_BENCH) $(1) $(CELL_MODELS) $(SRAM_MODELS) +chains=$(2) > $(3) 2>&1 && status=0 || status=$$?
check-scan: $(CELL_MODELS)
	mkdir -p $(OWN_BUILD)/scan
	@echo "scan shift on $(OWN_NETLIST)"
	test -f $(OWN_NETLIST)
	$(call SCAN_TABLE_RUN,$(OWN_NETLIST),$(OWN_BUILD)/scan/chains.txt)
	$(call SCAN_RUN,$(OWN_NETLIST),$(OWN_BUILD)/scan/chains.txt,$(OWN_BUILD)/scan/scan.log); \
	grep "SCAN" $(OWN_BUILD)/scan/scan.log; \
	test $$status -eq 0 && tail -1 $(OWN_BUILD)/scan/scan.log | grep -q "^SCAN PASS"

# One case damages the netlist, whose table still reads whole, and one the
# table of the sound netlist. The bench must fail on the named failure.
check-scan-cases: check-scan
	CASE_NETLIST=$(OWN_NETLIST) CASE_OUT=$(OWN_BUILD)/scan/scan_enable_cut.v tclsh tests/cases/scan_enable_cut.tcl
	$(call SCAN_TABLE_RUN,$(OWN_BUILD)/scan/scan_enable_cut.v,$(OWN_BUILD)/scan/scan_enable_cut.txt)
	$(call SCAN_RUN,$(OWN_BUILD)/scan/scan_enable_cut.v,$(OWN_BUILD)/scan/scan_enable_cut.txt,$(OWN_BUILD)/scan/scan_enable_cut.log); \
	test $$status -ne 0 || { echo "case scan_enable_cut passed the shift bench"; exit 1; }; \
	tail -1 $(OWN_BUILD)/scan/scan_enable_cut.log | grep -q "^SCAN FAIL" || { echo "case scan_enable_cut: the bench did not run to the end"; exit 1; }; \
	grep -q "ERROR.*SCAN chain [0-9]*: the pattern never arrives" $(OWN_BUILD)/scan/scan_enable_cut.log || { echo "case scan_enable_cut: no chain failed"; exit 1; }; \
	echo "case scan_enable_cut fails on $$(grep -o 'SCAN chain [0-9]*: the pattern never arrives' $(OWN_BUILD)/scan/scan_enable_cut.log | head -1) as it must"
	CASE_TABLE=$(OWN_BUILD)/scan/chains.txt CASE_OUT=$(OWN_BUILD)/scan/short_chain_table.txt tclsh tests/cases/short_chain_table.tcl
	$(call SCAN_RUN,$(OWN_NETLIST),$(OWN_BUILD)/scan/short_chain_table.txt,$(OWN_BUILD)/scan/short_chain_table.log); \
	test $$status -ne 0 || { echo "case short_chain_table passed the shift bench"; exit 1; }; \
	tail -1 $(OWN_BUILD)/scan/short_chain_table.log | grep -q "^SCAN FAIL" || { echo "case short_chain_table: the bench did not run to the end"; exit 1; }; \
	grep -q "ERROR.*SCAN chain 3: arrives after" $(OWN_BUILD)/scan/short_chain_table.log || { echo "case short_chain_table: no failure on chain 3"; exit 1; }; \
	echo "case short_chain_table fails on chain 3 as it must"

# CLOCK FIGURES ON THE ROUTED LAYOUT
# Skew and insertion delay per domain in func and capture at the slow and
# fast corners, the SLVT share and, where the constraints limit it, the
# clock-path slew. The wires are extracted once, and each mode and corner
# runs in a session of its own, since a generated clock's latency mixes
# corners within one. Each run passes only with a zero exit and a last line
# with no failures.
CLOCK_DEF   ?= $(BUILD)/eco.def
CLOCK_CASES  = func:slow capture:slow func:fast capture:fast
CLOCK_RUN = CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_MODE=$(3) CLOCK_CORNER=$(4) CLOCK_CONSTRAINTS=$(or $(6),constraints) CLOCK_WORK=$(OWN_BUILD)/clock \
	$(VIEW_RUN) -threads 1 scripts/clock_figures.tcl > $(5) 2>&1 && status=0 || status=$$?; \
	grep "^CLOCK" $(5) || true; test $$status -eq 0 && tail -1 $(5) | grep -q "^CLOCK finished with 0 failures"
$(OWN_BUILD)/clock/route.spef: $(CLOCK_DEF) scripts/clock_parasitics.tcl
	mkdir -p $(@D)
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$@.new $(VIEW_RUN) -threads $(OWN_THREADS) scripts/clock_parasitics.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	mv $@.new $@

check-clocks: $(OWN_BUILD)/clock/route.spef
	@echo "clock figures on $(CLOCK_DEF)"
	for entry in $(CLOCK_CASES); do \
	  mode=$${entry%%:*}; corner=$${entry##*:}; \
	  ( $(call CLOCK_RUN,$(CLOCK_DEF),$(OWN_BUILD)/clock/route.spef,$$mode,$$corner,$(OWN_BUILD)/clock/$${mode}_$${corner}.log) ) > $(OWN_BUILD)/clock/$${mode}_$${corner}.out 2>&1 & \
	done; \
	wait; \
	failed=""; \
	for entry in $(CLOCK_CASES); do \
	  mode=$${entry%%:*}; corner=$${entry##*:}; \
	  grep "^CLOCK" $(OWN_BUILD)/clock/$${mode}_$${corner}.log || echo "CLOCK $$mode $$corner wrote nothing"; \
	  tail -1 $(OWN_BUILD)/clock/$${mode}_$${corner}.log | grep -q "^CLOCK finished with 0 failures" || failed="$$failed $${mode}_$${corner}"; \
	done; \
	test -z "$$failed" || { echo "CLOCK FAIL in$$failed"; exit 1; }

# One case slows one leaf buffer of the link tree, one gives parasitics
# without a single net, and one limits the clock-path slew below what any
# clock pin has. Each runs in func at the slow corner and must fail on the
# named figure.
check-clocks-cases: $(OWN_BUILD)/clock/route.spef
	CASE_DIR=$(CURDIR)/tests/cases CASE_DEF=$(CLOCK_DEF) CASE_OUT=$(OWN_BUILD)/clock/slow_clock_leaf.def $(VIEW_RUN) tests/cases/slow_clock_leaf.tcl > $(OWN_BUILD)/clock/slow_clock_leaf.make.log 2>&1 || { echo "case slow_clock_leaf could not be built"; exit 1; }
	$(call CLOCK_RUN,$(OWN_BUILD)/clock/slow_clock_leaf.def,$(OWN_BUILD)/clock/route.spef,func,slow,$(OWN_BUILD)/clock/slow_clock_leaf.log) && { echo "case slow_clock_leaf passed the clock figures"; exit 1; } || true
	grep -q "^CLOCK finished with [1-9]" $(OWN_BUILD)/clock/slow_clock_leaf.log || { echo "case slow_clock_leaf: the script did not run to the end"; exit 1; }
	grep -q "^CLOCK func slow link_occ skew *FAIL" $(OWN_BUILD)/clock/slow_clock_leaf.log || { echo "case slow_clock_leaf: no failure on link_occ skew"; exit 1; }
	@echo "case slow_clock_leaf fails on link_occ skew as it must"
	$(call CLOCK_RUN,$(CLOCK_DEF),tests/cases/empty_parasitics.spef,func,slow,$(OWN_BUILD)/clock/empty_parasitics.log) && { echo "case empty_parasitics passed the clock figures"; exit 1; } || true
	grep -Eq "^CLOCK cannot (read|use) the parasitics" $(OWN_BUILD)/clock/empty_parasitics.log || { echo "case empty_parasitics: no failure on the parasitics"; exit 1; }
	@echo "case empty_parasitics fails on the parasitics as it must"
	CASE_SOURCE=constraints CASE_OUT=$(OWN_BUILD)/clock/tight_clock_slew tclsh tests/cases/tight_clock_slew.tcl
	$(call CLOCK_RUN,$(CLOCK_DEF),$(OWN_BUILD)/clock/route.spef,func,slow,$(OWN_BUILD)/clock/tight_clock_slew.log,$(OWN_BUILD)/clock/tight_clock_slew) && { echo "case tight_clock_slew passed the clock figures"; exit 1; } || true
	grep -q "^CLOCK finished with [1-9]" $(OWN_BUILD)/clock/tight_clock_slew.log || { echo "case tight_clock_slew: the script did not run to the end"; exit 1; }
	grep -q "^CLOCK func slow clock-path slew *FAIL" $(OWN_BUILD)/clock/tight_clock_slew.log || { echo "case tight_clock_slew: no failure on the clock-path slew"; exit 1; }
	@echo "case tight_clock_slew fails on the clock-path slew as it must"
