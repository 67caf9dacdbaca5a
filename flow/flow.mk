LAYOUT_DIR ?= $(BUILD)
NETLIST ?= $(SYNTH_NETLIST)
EARLY_INPUT ?= $(LAYOUT_DIR)/place/mstrx.def
FUNC_SDC ?= constraints/mstrx_func.sdc
OPENROAD ?= openroad
OPENROAD_VERSION = $(shell $(OPENROAD) -version)
PICTURE ?= $(LAYOUT_DIR)/place/mstrx.png

SHIFT_SDC ?= constraints/mstrx_shift.sdc
FLOW_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(PNR_THREADS)
FLOW_SETTINGS = flow/settings.tcl flow/stage.tcl

# run_stage: stage name, script
define run_stage
	mkdir -p $(LAYOUT_DIR)/$(1)
	$(FLOW_ENV) $(pnr_run) $(2) > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 || \
		{ tail -n 30 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }
endef

.PHONY: floorplan scan pdn place stitch spares cts groute droute recover final gds picture picture_routed check_floorplan

# EXTRACTION AND TIMING OF ROUTED DATABASES
# A routed database is extracted from its DEF by the open tool's extractor, which sign-off runs, with the same rules and
# the technology LEF's via resistance. The layout tool's own extractor gave long Metal4 nets up to 5% less capacitance,
# and the configuration crossing 0.1 ns more slack than sign-off read (run r25).
# extract_rules: folder, DEF, SPEF name, updated kit folder (empty for the kit as shipped)
define extract_rules
$(1)/$(3)_extract.sha: $(2) $(if $(4),$(4)/lef/sg13g2_tech.lef $(4)/rcx/IHP_rcx_patterns.rules) FORCE
	$$(call stamp,$$@,flow/extract.tcl flow/settings.tcl $(2) $(if $(4),$(4)/lef/sg13g2_tech.lef $(4)/rcx/IHP_rcx_patterns.rules),$$(OPENROAD_VERSION) $$(PNR_THREADS))

$(1)/$(3).spef: $(1)/$(3)_extract.sha
	EXTRACT_DEF=$(2) EXTRACT_SPEF=$$@ EXTRACT_KIT_DIR=$(4) THREADS=$$(PNR_THREADS) \
		$$(OPENROAD) -threads $$(PNR_THREADS) -exit -no_init flow/extract.tcl > $(1)/$(3)_extract.log 2>&1 || \
		{ tail -n 30 $(1)/$(3)_extract.log; exit 1; }
endef

# timing_rules: stage folder name, updated kit folder (empty for the kit as shipped)
define timing_rules
$$(LAYOUT_DIR)/$(1)/timing.sha: $$(LAYOUT_DIR)/$(1)/mstrx.spef FORCE
	$$(call stamp,$$@,flow/stage_timing.tcl flow/routed_edit.tcl flow/modes.tcl flow/reports.tcl $$(FLOW_SETTINGS) $$(FUNC_SDC) $$(SHIFT_SDC) constraints/mstrx_common.sdc $$(LAYOUT_DIR)/$(1)/mstrx.odb $$(LAYOUT_DIR)/$(1)/mstrx.spef $(if $(2),$(2)/kit_update.rpt),$$(PNR_VERSION) $$(PNR_THREADS))

$$(LAYOUT_DIR)/$(1)/timing.rpt: $$(LAYOUT_DIR)/$(1)/timing.sha
	TIMING_STAGE=$(1) TIMING_KIT_DIR=$(2) $$(FLOW_ENV) $$(pnr_run) flow/stage_timing.tcl > $$(LAYOUT_DIR)/$(1)/timing.log 2>&1 || \
		{ tail -n 30 $$(LAYOUT_DIR)/$(1)/timing.log; exit 1; }
	cat $$@
endef

# STAGES
floorplan: $(LAYOUT_DIR)/floorplan/mstrx.odb
scan: $(LAYOUT_DIR)/scan/mstrx.odb
pdn: $(LAYOUT_DIR)/pdn/mstrx.odb
place: $(LAYOUT_DIR)/place/mstrx.odb

# Each stage reruns when the hash of its script, settings and input database changes
$(LAYOUT_DIR)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$@,flow/floorplan.tcl flow/reports.tcl $(FLOW_SETTINGS) $(NETLIST),$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/floorplan/mstrx.odb: $(LAYOUT_DIR)/floorplan/inputs.sha
	$(call run_stage,floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/scan/inputs.sha: $(LAYOUT_DIR)/floorplan/mstrx.odb FORCE
	$(call stamp,$@,flow/scan_swap.tcl flow/reports.tcl $(FLOW_SETTINGS) $(LAYOUT_DIR)/floorplan/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/scan/mstrx.odb: $(LAYOUT_DIR)/scan/inputs.sha
	$(call run_stage,scan,flow/scan_swap.tcl)

$(LAYOUT_DIR)/pdn/inputs.sha: $(LAYOUT_DIR)/scan/mstrx.odb FORCE
	$(call stamp,$@,flow/pdn.tcl $(FLOW_SETTINGS) $(LAYOUT_DIR)/scan/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/pdn/mstrx.odb: $(LAYOUT_DIR)/pdn/inputs.sha
	$(call run_stage,pdn,flow/pdn.tcl)

$(LAYOUT_DIR)/place/inputs.sha: $(LAYOUT_DIR)/pdn/mstrx.odb FORCE
	$(call stamp,$@,flow/place.tcl flow/reports.tcl $(FLOW_SETTINGS) $(FUNC_SDC) constraints/mstrx_common.sdc $(LAYOUT_DIR)/pdn/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/place/mstrx.odb: $(LAYOUT_DIR)/place/inputs.sha
	$(call run_stage,place,flow/place.tcl)
	@! grep -E 'STA-0(36[0-9]|471)' $(LAYOUT_DIR)/place/place.log || \
		{ echo "a constraint matches nothing"; rm -f $@; exit 1; }
	cat $(LAYOUT_DIR)/place/place.rpt

$(LAYOUT_DIR)/place/mstrx.def $(LAYOUT_DIR)/place/mstrx.v: $(LAYOUT_DIR)/place/mstrx.odb ;
$(LAYOUT_DIR)/stitch/mstrx.def $(LAYOUT_DIR)/stitch/mstrx.v: $(LAYOUT_DIR)/stitch/mstrx.odb ;

# STITCH, SPARES, TREE AND ROUTE
stitch: $(LAYOUT_DIR)/stitch/mstrx.odb
spares: $(LAYOUT_DIR)/spares/mstrx.odb
cts: $(LAYOUT_DIR)/cts/mstrx.odb
groute: $(LAYOUT_DIR)/groute/mstrx.odb
droute: $(LAYOUT_DIR)/droute/mstrx.odb
recover: $(LAYOUT_DIR)/recover/mstrx.odb
final: $(LAYOUT_DIR)/final/mstrx.def $(LAYOUT_DIR)/final/timing.rpt

$(LAYOUT_DIR)/stitch/inputs.sha: $(LAYOUT_DIR)/place/mstrx.odb FORCE
	$(call stamp,$@,flow/scan_stitch.tcl flow/reports.tcl $(FLOW_SETTINGS) $(FUNC_SDC) constraints/mstrx_common.sdc $(LAYOUT_DIR)/place/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/stitch/mstrx.odb: $(LAYOUT_DIR)/stitch/inputs.sha
	$(call run_stage,stitch,flow/scan_stitch.tcl)
	cat $(LAYOUT_DIR)/stitch/scan.rpt

$(LAYOUT_DIR)/spares/inputs.sha: $(LAYOUT_DIR)/stitch/mstrx.odb FORCE
	$(call stamp,$@,flow/spares.tcl flow/reports.tcl $(FLOW_SETTINGS) $(FUNC_SDC) constraints/mstrx_common.sdc $(LAYOUT_DIR)/stitch/mstrx.odb $(LAYOUT_DIR)/place/congestion.rpt,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/spares/mstrx.odb: $(LAYOUT_DIR)/spares/inputs.sha
	$(call run_stage,spares,flow/spares.tcl)
	cat $(LAYOUT_DIR)/spares/spares.rpt

$(LAYOUT_DIR)/spares/mstrx.def $(LAYOUT_DIR)/spares/mstrx.v $(LAYOUT_DIR)/spares/spares.list: $(LAYOUT_DIR)/spares/mstrx.odb ;

$(LAYOUT_DIR)/cts/inputs.sha: $(LAYOUT_DIR)/spares/mstrx.odb FORCE
	$(call stamp,$@,flow/cts.tcl flow/rails.tcl flow/modes.tcl flow/reports.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) constraints/mstrx_common.sdc $(LAYOUT_DIR)/spares/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/cts/mstrx.odb: $(LAYOUT_DIR)/cts/inputs.sha
	$(call run_stage,cts,flow/cts.tcl)
	cat $(LAYOUT_DIR)/cts/cts.rpt

$(LAYOUT_DIR)/groute/inputs.sha: $(LAYOUT_DIR)/cts/mstrx.odb FORCE
	$(call stamp,$@,flow/groute.tcl flow/modes.tcl flow/reports.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) constraints/mstrx_common.sdc $(LAYOUT_DIR)/cts/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/groute/mstrx.odb: $(LAYOUT_DIR)/groute/inputs.sha
	$(call run_stage,groute,flow/groute.tcl)
	cat $(LAYOUT_DIR)/groute/groute.rpt

$(LAYOUT_DIR)/droute/inputs.sha: $(LAYOUT_DIR)/groute/mstrx.odb FORCE
	$(call stamp,$@,flow/droute.tcl $(FLOW_SETTINGS) $(LAYOUT_DIR)/groute/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/droute/mstrx.odb: $(LAYOUT_DIR)/droute/inputs.sha
	$(call run_stage,droute,flow/droute.tcl)
	cat $(LAYOUT_DIR)/droute/droute.rpt

$(LAYOUT_DIR)/droute/mstrx.def: $(LAYOUT_DIR)/droute/mstrx.odb ;

$(eval $(call extract_rules,$(LAYOUT_DIR)/droute,$(LAYOUT_DIR)/droute/mstrx.def,mstrx,))

$(LAYOUT_DIR)/recover/inputs.sha: $(LAYOUT_DIR)/droute/mstrx.odb $(LAYOUT_DIR)/droute/mstrx.spef FORCE
	$(call stamp,$@,flow/recover.tcl flow/routed_edit.tcl flow/modes.tcl flow/reports.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) constraints/mstrx_common.sdc $(LAYOUT_DIR)/droute/mstrx.odb $(LAYOUT_DIR)/droute/mstrx.spef,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/recover/mstrx.odb: $(LAYOUT_DIR)/recover/inputs.sha
	$(call run_stage,recover,flow/recover.tcl)
	cat $(LAYOUT_DIR)/recover/recover.rpt

$(LAYOUT_DIR)/final/inputs.sha: $(LAYOUT_DIR)/recover/mstrx.odb FORCE
	$(call stamp,$@,flow/final.tcl flow/reports.tcl $(FLOW_SETTINGS) $(LAYOUT_DIR)/recover/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/final/mstrx.def: $(LAYOUT_DIR)/final/inputs.sha
	$(call run_stage,final,flow/final.tcl)

$(LAYOUT_DIR)/final/mstrx.odb $(LAYOUT_DIR)/final/mstrx.v: $(LAYOUT_DIR)/final/mstrx.def ;

$(eval $(call extract_rules,$(LAYOUT_DIR)/final,$(LAYOUT_DIR)/final/mstrx.def,mstrx,))
$(eval $(call timing_rules,final,))

# GDS
GDS := $(LAYOUT_DIR)/final/mstrx.gds
PYTHON_EXE ?= python3

gds: $(GDS)

$(GDS): flow/merge_gds.py $(LAYOUT_DIR)/final/mstrx.def
	$(PYTHON_EXE) flow/merge_gds.py mstrx $(LAYOUT_DIR)/final/mstrx.def $@ > $(LAYOUT_DIR)/final/gds.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_DIR)/final/gds.log; exit 1; }

# PICTURE
picture: $(PICTURE)

$(PICTURE): flow/picture.tcl $(LAYOUT_DIR)/place/mstrx.odb
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_init flow/picture.tcl > $(LAYOUT_DIR)/place/picture.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_DIR)/place/picture.log; exit 1; }

ROUTED_PICTURE := $(LAYOUT_DIR)/final/mstrx.png

picture_routed: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): flow/picture.tcl flow/settings.tcl $(LAYOUT_DIR)/final/mstrx.def
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE=$@ PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_init flow/picture.tcl > $(LAYOUT_DIR)/final/picture.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_DIR)/final/picture.log; exit 1; }

# CHECKS
check_floorplan: $(LAYOUT_DIR)/place/mstrx.odb $(LAYOUT_DIR)/stitch/mstrx.odb
	LAYOUT_DIR=$(LAYOUT_DIR) python3 scripts/check_floorplan.py

# STAGE TIMING AGAINST SIGN-OFF
# Each stage's own timing of every end, set against the sign-off run's tables of the routed database. It is run by
# hand after sign-off and never rebuilds a stage, so a missing database, SPEF or table stops it.
SIGNOFF_RUN ?= build/signoff/$(TOP)
SPREAD_DIR ?= $(LAYOUT_DIR)/spread
SPREAD_STAGES := place cts groute recover final
SPREAD_SPEF_recover ?= $(LAYOUT_DIR)/droute/mstrx.spef
SPREAD_SPEF_final ?= $(LAYOUT_DIR)/final/mstrx.spef

.PHONY: spread
spread: $(SPREAD_STAGES:%=$(SPREAD_DIR)/%.tsv)
	python3 scripts/stage_spread.py --signoff-run $(SIGNOFF_RUN) --unmatched $(SPREAD_DIR)/unmatched.tsv \
		$(foreach stage,$(SPREAD_STAGES),$(stage)=$(SPREAD_DIR)/$(stage).tsv) > $(SPREAD_DIR)/spread.rpt
	cat $(SPREAD_DIR)/spread.rpt

$(SPREAD_DIR)/%.tsv: FORCE
	@mkdir -p $(SPREAD_DIR)
	rm -f $@
	SPREAD_STAGE=$* SPREAD_OUT=$@ SPREAD_SPEF=$(SPREAD_SPEF_$*) $(FLOW_ENV) $(pnr_run) flow/endpoint_slacks.tcl \
		> $(SPREAD_DIR)/$*.log 2>&1 || { tail -n 30 $(SPREAD_DIR)/$*.log; exit 1; }

ALL_TARGETS += place picture check_floorplan final gds picture_routed
-include flow/handoff.mk
