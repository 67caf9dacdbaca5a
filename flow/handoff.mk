HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS := slow typ fast
VIEWS_SDC := constraints/mstrx_views.sdc
STA ?= sta
YOSYS ?= yosys
HANDOFF_ENV = LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_SDC=$(VIEWS_SDC) THREADS=$(PNR_THREADS)

# The RTL's port list is elaborated against the kit's cell and SRAM views, read as black boxes
HANDOFF_PORT_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# run_handoff: tool command, step, log name
define run_handoff
	HANDOFF_STEP=$(2) $(HANDOFF_ENV) $(1) flow/handoff.tcl > $(HANDOFF_DIR)/$(3).log 2>&1 || \
		{ tail -n 30 $(HANDOFF_DIR)/$(3).log; exit 1; }
endef

.PHONY: handoff

# HAND-OFF VIEWS
handoff: $(HANDOFF_DIR)/checked

$(HANDOFF_DIR)/inputs.sha: $(LAYOUT_DIR)/final/mstrx.def $(GDS) FORCE
	$(call stamp,$@,flow/handoff.tcl flow/handoff.mk $(FLOW_SETTINGS) $(VIEWS_SDC) $(SDC_FILES) $(RTL_FILES) $(LAYOUT_DIR)/final/mstrx.odb $(GDS),$(PNR_VERSION) $(PNR_THREADS) $(HANDOFF_CORNERS))

$(HANDOFF_DIR)/checked: $(HANDOFF_DIR)/inputs.sha
	rm -f $@ $(HANDOFF_DIR)/mstrx* $(HANDOFF_DIR)/*.log $(HANDOFF_DIR)/ports.txt
	cp $(GDS) $(HANDOFF_DIR)/mstrx.gds
	cp $(SDC_FILES) $(HANDOFF_DIR)/
	$(YOSYS) -q -l $(HANDOFF_DIR)/ports.log -p "read_liberty -lib $(HANDOFF_PORT_LIBS); \
		read_slang --ignore-assertions --top mstrx $(RTL_FILES); tee -q -o $(HANDOFF_DIR)/ports.txt portlist mstrx" \
		> /dev/null 2>&1 || { tail -n 30 $(HANDOFF_DIR)/ports.log; exit 1; }
	$(call run_handoff,$(pnr_run),views,views)
	@for corner in $(HANDOFF_CORNERS); do \
		echo "timing model, $$corner corner"; \
		HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(pnr_run) flow/handoff.tcl \
			> $(HANDOFF_DIR)/model_$$corner.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/model_$$corner.log; exit 1; }; \
	done

# CHECKS
	$(call run_handoff,$(OPENROAD) -exit -no_init,check_lef,check_lef)
	@for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_STEP=check_timing HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(STA) -exit -no_init -no_splash flow/handoff.tcl \
			> $(HANDOFF_DIR)/check_$$corner.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/check_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		tops = [cell.name for cell in layout.top_cells()]; \
		sys.exit(None if tops == ["mstrx"] else "gds: top cells %s, expected mstrx" % tops)' $(HANDOFF_DIR)/mstrx.gds
	grep -h -E ': (PASS|FAIL)' $(HANDOFF_DIR)/check_*.log
	touch $@

ALL_TARGETS += handoff
