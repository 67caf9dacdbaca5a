# SCAN SHIFT SIMULATION
# The routed netlist runs in the simulator's four-state mode, with the specify blocks of the kit's cell models
# switched off, so flops start unknown and only reset or the shifted pattern sets them.
SCAN_SIM := poppy sim
SCAN_SIM_THREADS := 3
SCAN_SIM_FLAGS := --timescale 1ns/1ps -nospecify --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS)

# scan_sim_run: file list, top, plusargs
scan_sim_run = $(SCAN_SIM) $(SCAN_SIM_FLAGS) -f $(1) --top $(2) $(3)
