# SIMULATOR COMMANDS OF THE PROJECT'S OWN CHECKS
# Netlists run from unknown values with the kit's cell models, without their
# specify blocks. The RTL runs in four states from unknown values.
OWN_THREADS     ?= 4
NETLIST_SIM_RUN  = $(SIM_TOOL) sim -nospecify --threads $(OWN_THREADS)
RTL_SIM_RUN      = $(SIM_TOOL) sim --threads $(OWN_THREADS)
