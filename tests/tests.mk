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
