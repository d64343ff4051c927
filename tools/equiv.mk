# This include comes before the Makefile's first target, which must stay the default goal.
EQUIV_SAVED_GOAL := $(.DEFAULT_GOAL)

EQUIV_STAGE      ?= eco
EQUIV_NETLIST    ?= $(BUILD)/$(EQUIV_STAGE).v
EQUIV_DIR        ?= $(BUILD)/equiv
EQUIV_CASE_DIR   ?= $(BUILD)/equiv-case
EQUIV_WALL_S     ?= 1800
EQUIV_CLOCKS     := link_clk fab_clk scan_clk
EQUIV_SCAN_PORTS := scan_out
EQUIV_DROP_CELLS := TAPCELL_ASAP7_75t_L $(foreach flavour,L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# The bad case turns the gate that makes the link clock mux's functional
# select into its opposite, so that test_mode picks scan_clk.
EQUIV_CASE_PIN   := u_link_ctl.u_clock_mux_cell B2

# the libraries of tools/synth.tcl, in its order
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS    = $(foreach flavour,LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
                  $(foreach group,AO OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz) \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz) \
                $(foreach macro,$(MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

comma := ,
EQUIV_QUOTED  = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

# INPUTS OF ONE CHECK
# $(1) the folder, $(2) more options of tools/equiv_netlist.py. The
# reference and the netlist copy both leave out the scan outputs, the copy
# drops the tap and filler cells, which have no pins, and the synthesis
# stages go along as hints.
define EQUIV_PREPARE
	@test -s $(EQUIV_NETLIST) || { echo "EQUIV FAIL no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -f $(SYNTH_DIR)/stages/hints.lec || { echo "EQUIV FAIL no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -G ENGINES=$(ENGINES) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) --threads $(THREADS) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(DESIGN_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; echo "EQUIV FAIL no reference"; exit 1; }
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(1)/in/net.v \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) $(addprefix --drop-cell ,$(EQUIV_DROP_CELLS)) $(2)
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(call EQUIV_QUOTED,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call EQUIV_QUOTED,$(EQUIV_CLOCKS))|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv.yaml > $(1)/job.yaml
endef

# ONE RUN
# $(1) the folder. eqcheck refuses a path through a symbolic link and inputs
# in its working folder, so it runs in the real path, with its inputs in in/.
# The run's exit status lands in $(1)/status. A run that outlives its own
# budget by five minutes is stopped, which is a failure.
define EQUIV_RUN_IN
	cd "$$(readlink -f $(1))" && { start=$$(date +%s); \
	  timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_RUN) job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	  echo $$status > status; echo "EQUIV $(notdir $(1)) exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -h "Verdict" run.log | sed 's/^.*\] //' | tail -1; }
endef

# The stage is brought up to date first. This include comes before the
# Makefile names BUILD, so the call waits for the recipe.
EQUIV_STAGE_RUN = $(MAKE) --no-print-directory $(BUILD)/$(EQUIV_STAGE).odb

# Only exit 0 with the verdict EQUIVALENT passes.
equiv-check:
	$(EQUIV_STAGE_RUN)
	$(call EQUIV_PREPARE,$(EQUIV_DIR),)
	$(call EQUIV_RUN_IN,$(EQUIV_DIR))
	@test "$$(cat $(EQUIV_DIR)/status)" = 0 && grep -q "Verdict: EQUIVALENT (exit 0)" $(EQUIV_DIR)/run.log \
	  && echo "EQUIV PASS $(EQUIV_NETLIST)" || { echo "EQUIV FAIL $(EQUIV_NETLIST)"; exit 1; }

# The bad case must end as not equivalent (exit 1), not merely without an answer.
equiv-case:
	$(EQUIV_STAGE_RUN)
	$(call EQUIV_PREPARE,$(EQUIV_CASE_DIR),--flip-driver $(EQUIV_CASE_PIN))
	$(call EQUIV_RUN_IN,$(EQUIV_CASE_DIR))
	@test "$$(cat $(EQUIV_CASE_DIR)/status)" = 1 && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_CASE_DIR)/run.log \
	  && echo "EQUIV case fails as it must" || { echo "EQUIV FAIL the bad case was not found unequal"; exit 1; }

equiv: equiv-check
ci-equiv: equiv-check

.PHONY: equiv equiv-check equiv-case ci-equiv

.DEFAULT_GOAL := $(EQUIV_SAVED_GOAL)
