# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_VERSION = $(shell $(SYNTH) --version)

# synth_run: output folder, SDC, RTL files
synth_run = SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(LEF_FILES)' $(SYNTH) tools/synth.tcl $(TOP) $(1) $(SYNTH_THREADS) $(2) $(3)

# LAYOUT
PNR := laypnr
PNR_THREADS := 8
PNR_VERSION = $(shell $(PNR) -version)
pnr_run = $(PNR) -threads $(PNR_THREADS) -exit -no_init

# SIMULATION
SIM := poppy sim
SIM_THREADS := 4
SIM_VERSION = $(shell poppy --version)
sim_run = $(SIM) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_VERSION = $(shell $(EQUIV) --version)
EQUIV_LIBS := $(SLOW_LIBS)

# equiv_reference: reference file, RTL files, outputs that the netlist lacks
equiv_reference = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(3)) \
	--findings $(1).found -o $(1) $(2)

# equiv_job: job file, whose inputs are named relative to the folder it runs in
empty :=
comma := ,
EQUIV_LIB_LIST = $(subst $(empty) $(empty),$(comma) ,$(strip $(EQUIV_LIBS)))
equiv_job = sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' \
	-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv.yaml > $(1)

# equiv_run: real folder holding the job, with inputs one folder below it
equiv_run = cd $(1) && $(EQUIV) --config job.yaml

# PRESENCE
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
