SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
VIEW_TOOL    := openroad
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# one synthesis run: the script reads its settings from the environment
SYNTH_RUN     = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl

# one layout stage: a Tcl script of OpenROAD commands, in batch
PNR_RUN       = $(PNR_TOOL) -threads $(THREADS) -no_init -exit

# DEF reads and pictures, which laypnr does not draw
VIEW_RUN      = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit

# simulation and equivalence entries for later steps
SIM_RUN       = $(SIM_TOOL) sim
EQUIV_RUN     = $(EQUIV_TOOL) --config

# versions for tools/README.rst
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(VIEW_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# EQUIVALENCE CHECK
include tools/equiv.mk
