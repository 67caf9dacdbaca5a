HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS := slow typ fast
VIEWS_SDC := constraints/mstrx_views.sdc
STA ?= sta
YOSYS ?= yosys
# handoff_env: views folder, routed database, updated kit folder
handoff_env = LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(1) HANDOFF_DATABASE=$(2) HANDOFF_KIT_DIR=$(3) \
	VIEWS_SDC=$(VIEWS_SDC) THREADS=$(PNR_THREADS)

# The RTL's port list is elaborated against the cell and SRAM views, read as black boxes
HANDOFF_PORT_LIBS := $(TYP_LIBS)

# run_handoff: tool command, step, log name, views folder, routed database, updated kit folder
define run_handoff
	HANDOFF_STEP=$(2) $(call handoff_env,$(4),$(5),$(6)) $(1) flow/handoff.tcl > $(4)/$(3).log 2>&1 || \
		{ tail -n 30 $(4)/$(3).log; exit 1; }
endef

.PHONY: handoff

# handoff_rules: views folder, routed database, DEF, GDS, updated kit folder (empty for the kit as shipped), SPEF
define handoff_rules
$(1)/inputs.sha: $(3) $(4) $(6) FORCE
	$$(call stamp,$$@,flow/handoff.tcl flow/handoff.mk $$(FLOW_SETTINGS) $$(VIEWS_SDC) $$(SDC_FILES) $$(RTL_FILES) $(2) $(4) $(6) $$(LAYOUT_DIR)/spares/spares.list $(if $(5),$(5)/kit_update.rpt),$$(PNR_VERSION) $$(PNR_THREADS) $$(HANDOFF_CORNERS))

$(1)/checked: $(1)/inputs.sha
	rm -f $$@ $(1)/mstrx* $(1)/*.log $(1)/ports.txt
	cp $(4) $(1)/mstrx.gds
	cp $(6) $(1)/mstrx_typ.spef
	cp $$(LAYOUT_DIR)/spares/spares.list $(1)/mstrx_spares.txt
	cp $$(SDC_FILES) $(1)/
	$$(YOSYS) -q -l $(1)/ports.log -p "read_liberty -lib $$(HANDOFF_PORT_LIBS); \
		read_slang --ignore-assertions --top mstrx $$(RTL_FILES); tee -q -o $(1)/ports.txt portlist mstrx" \
		> /dev/null 2>&1 || { tail -n 30 $(1)/ports.log; exit 1; }
	$$(call run_handoff,$$(pnr_run),views,views,$(1),$(2),$(5))
	@for corner in $$(HANDOFF_CORNERS); do \
		echo "timing model, $$$$corner corner"; \
		HANDOFF_STEP=model HANDOFF_CORNER=$$$$corner $$(call handoff_env,$(1),$(2),$(5)) $$(pnr_run) flow/handoff.tcl \
			> $(1)/model_$$$$corner.log 2>&1 || { tail -n 30 $(1)/model_$$$$corner.log; exit 1; }; \
	done
	$$(call run_handoff,$$(OPENROAD) -exit -no_init,check_lef,check_lef,$(1),$(2),$(5))
	@for corner in $$(HANDOFF_CORNERS); do \
		HANDOFF_STEP=check_timing HANDOFF_CORNER=$$$$corner $$(call handoff_env,$(1),$(2),$(5)) $$(STA) -exit -no_init -no_splash flow/handoff.tcl \
			> $(1)/check_$$$$corner.log 2>&1 || { tail -n 30 $(1)/check_$$$$corner.log; exit 1; }; \
	done
	$$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		tops = [cell.name for cell in layout.top_cells()]; \
		sys.exit(None if tops == ["mstrx"] else "gds: top cells %s, expected mstrx" % tops)' $(1)/mstrx.gds
	grep -h -E ': (PASS|FAIL)' $(1)/check_*.log
	touch $$@
endef

# HAND-OFF VIEWS
handoff: $(HANDOFF_DIR)/checked

$(eval $(call handoff_rules,$(HANDOFF_DIR),$(LAYOUT_DIR)/final/mstrx.odb,$(LAYOUT_DIR)/final/mstrx.def,$(GDS),,$(LAYOUT_DIR)/final/mstrx.spef))

ALL_TARGETS += handoff
