OWN_THREADS     ?= 4
NETLIST_SIM_RUN  = $(SIM_TOOL) sim -nospecify --threads $(OWN_THREADS)
RTL_SIM_RUN      = $(SIM_TOOL) sim --threads $(OWN_THREADS)
