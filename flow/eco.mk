KIT_DIR := build/kit
ECO_DIR := $(LAYOUT_DIR)/eco
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_DIR := build/signoff/$(TOP)_eco
FROZEN_DEF := $(LAYOUT_DIR)/final/mstrx.def
FLOW_ENV += KIT_DIR=$(KIT_DIR)

KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_SOURCES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/setRC.tcl \
	$(foreach corner,$(KIT_CORNERS),$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
	$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_FILES := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/setRC.tcl $(KIT_DIR)/banned.txt \
	$(foreach corner,$(KIT_CORNERS),$(KIT_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
	$(KIT_DIR)/rcx/IHP_rcx_patterns.rules
ECO_MACRO_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM_CELL).lef

.PHONY: kit eco eco-gds eco-check handoff-eco equiv-eco signoff-eco eco-current-density eco-scan-shift eco-targets

# KIT UPDATE
# Updated copies of the kit's views, written at build time and never committed
kit: $(KIT_DIR)/kit_update.rpt

$(KIT_DIR)/inputs.sha: FORCE
	$(call stamp,$@,scripts/kit_update.py $(KIT_SOURCES),)

$(KIT_DIR)/kit_update.rpt: $(KIT_DIR)/inputs.sha
	rm -f $@
	python3 scripts/kit_update.py --out $(KIT_DIR) > $(KIT_DIR)/kit_update.log 2>&1 || \
		{ cat $(KIT_DIR)/kit_update.log; exit 1; }

$(KIT_FILES): $(KIT_DIR)/kit_update.rpt ;

# ECO
# The routed database of the flow is the frozen start. The stage reruns when the hash of that database, the
# updated kit or its own scripts changes.
eco: $(ECO_DIR)/mstrx.def $(ECO_DIR)/timing.rpt
eco-gds: $(ECO_DIR)/mstrx.gds

# The frozen database extracted with the updated rules is the stage's start
$(eval $(call extract_rules,$(ECO_DIR),$(FROZEN_DEF),frozen,$(KIT_DIR)))

$(ECO_DIR)/inputs.sha: $(FROZEN_DEF) $(ECO_DIR)/frozen.spef $(KIT_DIR)/kit_update.rpt FORCE
	$(call stamp,$@,flow/eco.tcl flow/routed_edit.tcl flow/modes.tcl flow/reports.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) constraints/mstrx_common.sdc $(LAYOUT_DIR)/final/mstrx.odb $(ECO_DIR)/frozen.spef $(LAYOUT_DIR)/spares/spares.list $(KIT_FILES),$(PNR_VERSION) $(PNR_THREADS))

$(ECO_DIR)/mstrx.def: $(ECO_DIR)/inputs.sha
	$(call run_stage,eco,flow/eco.tcl)
	cat $(ECO_DIR)/eco.rpt

$(ECO_DIR)/mstrx.odb $(ECO_DIR)/mstrx.v: $(ECO_DIR)/mstrx.def ;

$(eval $(call extract_rules,$(ECO_DIR),$(ECO_DIR)/mstrx.def,mstrx,$(KIT_DIR)))
$(eval $(call timing_rules,eco,$(KIT_DIR)))

$(ECO_DIR)/mstrx.gds: flow/merge_gds.py $(ECO_DIR)/mstrx.def
	$(PYTHON_EXE) flow/merge_gds.py mstrx $(ECO_DIR)/mstrx.def $@ > $(ECO_DIR)/gds.log 2>&1 || \
		{ tail -n 30 $(ECO_DIR)/gds.log; exit 1; }

# HAND-OFF VIEWS
# The hub top gets the same views of the ECO database, extracted and characterized on the updated kit
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

handoff-eco: $(ECO_HANDOFF_DIR)/checked

$(eval $(call handoff_rules,$(ECO_HANDOFF_DIR),$(ECO_DIR)/mstrx.odb,$(ECO_DIR)/mstrx.def,$(ECO_DIR)/mstrx.gds,$(KIT_DIR),$(ECO_DIR)/mstrx.spef))

# CHECKS
# Sign-off does not look for banned cells or compare macro places, so a script of our own does
eco-check: $(ECO_DIR)/mstrx.def $(KIT_DIR)/banned.txt
	python3 scripts/check_eco.py --banned $(KIT_DIR)/banned.txt --start $(FROZEN_DEF) --final $(ECO_DIR)/mstrx.def \
		--macro-lef $(ECO_MACRO_LEF)

# The ECO's netlist is proved equal to the RTL as the stitched one is, with the scan outputs taken off both sides
equiv-eco: $(BUILD)/equiv_eco/passed

$(eval $(call equiv_rules,$(BUILD)/equiv_eco,$(ECO_DIR)/mstrx.v,$(SCAN_OUTPUTS)))

# The scan chains keep their order, but hold buffers may join their paths, so the shift simulation runs again
eco-scan-shift: $(ECO_DIR)/mstrx.def
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/mstrx.v SCAN_DIR=$(CHECK_DIR)/eco_scan

# Current density reads the current files of the ECO's own sign-off run
eco-current-density:
	python3 scripts/current_density.py --lef $(TECH_LEF) --def $(ECO_DIR)/mstrx.def \
		--ir $(ECO_SIGNOFF_DIR)/ir --report $(ECO_SIGNOFF_DIR)/report.json

# SIGN-OFF
# The ECO database is signed off on the updated kit after the frozen one
signoff-eco: eco eco-gds
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR) > $(BUILD)/signoff_eco.log 2>&1; \
		status=$$?; tail -60 $(BUILD)/signoff_eco.log; exit $$status

# The targets table of the ECO database, against release 1.1's ECO figures, with the spares of the frozen database
eco-targets:
	python3 scripts/targets.py --database eco --layout $(LAYOUT_DIR) --def $(ECO_DIR)/mstrx.def \
		--synth $(SYNTH_DIR)/results.rpt --report $(ECO_SIGNOFF_DIR)/report.json \
		--frozen-def $(FROZEN_DEF) --lef $(TECH_LEF) --cell-lef $(CELL_LEFS)

own-checks: eco-check equiv-eco eco-current-density eco-scan-shift eco-targets

ALL_TARGETS += eco eco-gds handoff-eco
