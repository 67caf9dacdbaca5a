# SIMULATION
# The bench builds in the simulator's two-state mode, which takes Verilator's options as sign-off's runs do,
# and the X check runs in its four-state mode.
BENCH_SIM := poppy verilate
BENCH_SIM_VERSION = $(shell $(BENCH_SIM) --version 2>&1 | head -1)
BENCH_SIM_JOBS := 4
BENCH_SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_SIM_JOBS)

# bench_build: object folder, top, files
bench_build = $(BENCH_SIM) $(BENCH_SIM_FLAGS) --top $(2) -Mdir $(1) $(3)

# bench_binary: object folder, top
bench_binary = $(1)/V$(2)

XSIM := poppy sim
XSIM_THREADS := 4
XSIM_FLAGS := --timescale 1ns/1ps --threads $(XSIM_THREADS) --build-threads $(XSIM_THREADS)

# xsim_run: file list, top, seed, plusargs
xsim_run = $(XSIM) $(XSIM_FLAGS) -f $(1) --top $(2) --seed $(3) $(4)
