TOP := mstrx
BUILD ?= build/$(TOP)
DESIGN := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES := 4
SIGNOFF_JOBS := 8

FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_common.sdc

# KIT VIEWS
# Synthesis, layout, equivalence, the kit update and the hand-off read the views that sign-off reads for this kit:
# the flow platform's cell Liberty and LEF, and the kit's SRAM views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELL := RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LEF_FILES := $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM_CELL).lef
KIT_VIEWS := $(SLOW_LIBS) $(LEF_FILES)

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
endif

include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: all synth equiv equiv-place early ci signoff clean FORCE

# CONTENT STAMPS
# A stage reruns when the hash of its inputs and settings changes, not when a file is merely touched.
# stamp: stamp file, input files, settings
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(KIT_VIEWS),$(SYNTH_VERSION) $(SYNTH_THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN) lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	$(call synth_run,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -v '^#' $(SYNTH_DIR)/results.rpt

# EQUIVALENCE
# equiv proves the synthesized netlist against the RTL. equiv-place proves the netlist with the spare cells, the last
# of the placement flow, in functional mode; its scan outputs carry the chains, so they leave both sides.
SCAN_OUTPUTS := scan_out

# equiv_rules: folder, netlist, outputs taken off both sides
define equiv_rules
$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$$@,$$(RTL_FILES) $(2) tools/equiv.yaml tools/tools.mk scripts/drop_outputs.py,$$(EQUIV_VERSION) $$(EQUIV_THREADS) $(3))

$(1)/passed: $(1)/inputs.sha
	rm -rf $(1)/in $(1)/report.json $(1)/equiv.log $$@
	mkdir -p $(1)/in
	$$(call equiv_reference,$(1)/in/reference.v,$$(RTL_FILES),$(3)) > $(1)/reference.log 2>&1 \
		|| { tail -20 $(1)/reference.log; exit 1; }
	$(if $(3),python3 scripts/drop_outputs.py $(2) $(1)/in/netlist.v $(3),cp $(2) $(1)/in/netlist.v)
	cp -r $$(SYNTH_DIR)/stages $(1)/in/stages
	$$(call equiv_job,$(1)/job.yaml)
	$$(call equiv_run,"$$$$(readlink -f $(1))")
	touch $$@
endef

equiv: $(BUILD)/equiv/passed
equiv-place: $(BUILD)/equiv_place/passed

$(eval $(call equiv_rules,$(BUILD)/equiv,$(SYNTH_NETLIST),))
PLACED_NETLIST ?= $(BUILD)/spares/$(TOP).v
$(eval $(call equiv_rules,$(BUILD)/equiv_place,$(PLACED_NETLIST),$(SCAN_OUTPUTS)))

# EARLY SIGN-OFF
# The flow include may point EARLY_INPUT at its placed DEF; the synthesized netlist stands in until then.
-include flow/flow.mk
-include flow/eco.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/checks.mk
-include tests/tests.mk

EARLY_INPUT ?= $(SYNTH_NETLIST)
EARLY_DIR := $(BUILD)/early

early: $(EARLY_DIR)/passed

$(EARLY_DIR)/inputs.sha: $(EARLY_INPUT) FORCE
	$(call stamp,$@,$(EARLY_INPUT) $(SDC_FILES) $(SIGNOFF_CONFIG) signoff/$(TOP).limits.toml $(DESIGN),$(SIGNOFF_CORES))

$(EARLY_DIR)/passed: $(EARLY_DIR)/inputs.sha
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_INPUT) > $(EARLY_DIR)/signoff.log 2>&1 \
		|| { tail -40 $(EARLY_DIR)/signoff.log; exit 1; }
	tail -1 $(EARLY_DIR)/signoff.log
	touch $@

# CONTINUOUS INTEGRATION
# The bench with its mutants and coverage, the extractor's unit test, and the flow through global placement, proved equal
# to the RTL and held to the floorplan
CI_DIR := $(BUILD)/ci

# CI has its machine to itself, so the mutant runs take more cores than a local sign-off beside other work
CI_JOBS := 12

ci:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function
	$(MAKE) unit place stitch spares check_floorplan equiv-place early

# SIGN-OFF
# The whole sign-off of the rebuilt layout, then the project's own checks on its reports
SIGNOFF_DIR := build/signoff/$(TOP)

signoff: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) > $(BUILD)/signoff.log 2>&1; \
		status=$$?; tail -60 $(BUILD)/signoff.log; \
		$(MAKE) signoff-eco || status=1; \
		$(MAKE) -k own-checks SIGNOFF_RUN=$(SIGNOFF_DIR) || status=1; exit $$status

# WHOLE DECK
# DRC with the kit's extra rules on both databases, each in a run of its own beside the sign-off runs
.PHONY: drc-extra
drc-extra:
	signoff run signoff/$(TOP)_drc.toml -j $(SIGNOFF_CORES) --only drc --out build/signoff/$(TOP)_drc \
		> $(BUILD)/drc_extra.log 2>&1; status=$$?; tail -5 $(BUILD)/drc_extra.log; \
		signoff run signoff/$(TOP)_eco_drc.toml -j $(SIGNOFF_CORES) --only drc --out build/signoff/$(TOP)_eco_drc \
		> $(BUILD)/drc_extra_eco.log 2>&1 || status=1; tail -5 $(BUILD)/drc_extra_eco.log; exit $$status

# EVERYTHING
# The includes add their own results to ALL_TARGETS.
all: synth equiv early $(ALL_TARGETS)

clean:
	rm -rf $(BUILD)

FORCE:
