include tools/sim.mk

# EXTRACTOR MSA UNIT TEST
# UNIT_EXTRACT can point at a copy of the extractor outside the repository, with UNIT_NAME naming its log.
UNIT_DIR := build/tests
UNIT_TOP := extract_msa_tb
UNIT_NAME ?= extract_msa
UNIT_EXTRACT ?= rtl/mstrx_extract.sv
UNIT_FILES = tests/cases/extract_msa_tb.sv tb/models/sg13g2_slgcp_1.sv rtl/mstrx_clock_gate.sv $(UNIT_EXTRACT)
UNIT_LOG = $(UNIT_DIR)/$(UNIT_NAME).log

.PHONY: unit

# The target fails unless the simulator exits cleanly and the log ends with UNIT PASS.
unit:
	@mkdir -p $(UNIT_DIR)
	@printf '%s\n' $(UNIT_FILES) > $(UNIT_DIR)/$(UNIT_NAME).f
	@$(call xsim_run,$(UNIT_DIR)/$(UNIT_NAME).f,$(UNIT_TOP),1,) > $(UNIT_LOG) 2>&1; \
		status=$$?; grep -E '^(ERROR|case |UNIT |[0-9]+ cases)' $(UNIT_LOG); \
		last=$$(tail -1 $(UNIT_LOG)); \
		[ $$status -eq 0 ] && [ "$$last" = "UNIT PASS" ] || { echo "unit test failed (simulator exit $$status), log $(UNIT_LOG)"; exit 1; }

# SPARE REACH FAULT
# The reach check must fail on a copy of the routed DEF without one spare cluster, the busiest unless
# SPARE_CLUSTER names another, and pass on the DEF itself.
SPARE_FAULT_DEF ?= $(LAYOUT_DIR)/final/mstrx.def
SPARE_FAULT_DIR := $(UNIT_DIR)/spare_fault
SPARE_CLUSTER ?=

.PHONY: spare-fault

spare-fault:
	@mkdir -p $(SPARE_FAULT_DIR)
	@rm -f $(SPARE_FAULT_DIR)/*.def $(SPARE_FAULT_DIR)/*.rpt
	@python3 scripts/spares.py reach --def $(SPARE_FAULT_DEF) --lef $(CELL_LEFS) > $(SPARE_FAULT_DIR)/original.rpt; \
		original=$$?; \
		echo "original DEF:    $$(tail -1 $(SPARE_FAULT_DIR)/original.rpt)"; \
		python3 scripts/spares.py remove --def $(SPARE_FAULT_DEF) --lef $(CELL_LEFS) \
			--out $(SPARE_FAULT_DIR)/removed.def $(if $(SPARE_CLUSTER),--cluster $(SPARE_CLUSTER)) || exit 1; \
		python3 scripts/spares.py reach --def $(SPARE_FAULT_DIR)/removed.def --lef $(CELL_LEFS) \
			> $(SPARE_FAULT_DIR)/removed.rpt; \
		removed=$$?; \
		echo "cluster removed: $$(tail -1 $(SPARE_FAULT_DIR)/removed.rpt)"; \
		beyond=$$(awk '$$1 == "spare_reach_beyond" { print $$2 }' $(SPARE_FAULT_DIR)/removed.rpt); \
		if [ $$original -eq 0 ] && [ $$removed -ne 0 ] && [ "$${beyond:-0}" -gt 0 ]; then \
			echo "PASS spare-fault: reach passes on the DEF and fails without the cluster"; \
		else \
			echo "FAIL spare-fault: reach must pass on the DEF and fail on registers beyond the limit without the cluster"; \
			exit 1; \
		fi

# UTILIZATION FAULT
# The floorplan check must fail on a netlist that fills the frozen core beyond the target, and pass on the
# design's own. The larger netlist is the design built with 32 deskew entries a lane, the deepest ring that the
# specification accepts, synthesized and floorplanned in a folder of its own.
UTIL_FAULT_DIR := $(UNIT_DIR)/utilization_fault

.PHONY: utilization-fault

utilization-fault: $(DEEP_DIR)/mstrx.sv $(LAYOUT_DIR)/place/mstrx.odb $(LAYOUT_DIR)/stitch/mstrx.odb
	@mkdir -p $(UTIL_FAULT_DIR)
	$(MAKE) floorplan BUILD=$(UTIL_FAULT_DIR) RTL_FILES="$(DEEP_RTL)"
	@LAYOUT_DIR=$(LAYOUT_DIR) python3 scripts/check_floorplan.py > $(UTIL_FAULT_DIR)/original.rpt; \
		LAYOUT_DIR=$(LAYOUT_DIR) python3 scripts/check_floorplan.py \
			--floorplan $(UTIL_FAULT_DIR)/floorplan/mstrx.def > $(UTIL_FAULT_DIR)/deep.rpt; \
		original=$$(grep 'utilization at floorplan' $(UTIL_FAULT_DIR)/original.rpt); \
		deep=$$(grep 'utilization at floorplan' $(UTIL_FAULT_DIR)/deep.rpt); \
		echo "design:       $$original"; \
		echo "deep rings:   $$deep"; \
		if echo "$$original" | grep -q '^PASS ' && echo "$$deep" | grep -q '^FAIL '; then \
			echo "PASS utilization-fault: the check passes on the design and fails on the larger netlist"; \
		else \
			echo "FAIL utilization-fault: the check must pass on the design and fail on the larger netlist"; \
			exit 1; \
		fi
