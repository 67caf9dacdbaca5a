LAYOUT_DIR ?= $(BUILD)
NETLIST ?= $(SYNTH_NETLIST)
EARLY_INPUT ?= $(LAYOUT_DIR)/place/mstrx.def
FUNC_SDC ?= constraints/mstrx_func.sdc
OPENROAD ?= openroad
PICTURE ?= $(LAYOUT_DIR)/place/mstrx.png

FLOW_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) THREADS=$(PNR_THREADS)
FLOW_SETTINGS = flow/settings.tcl

# run_stage: stage name, script
define run_stage
	mkdir -p $(LAYOUT_DIR)/$(1)
	$(FLOW_ENV) $(pnr_run) $(2) > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 || \
		{ tail -n 30 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }
endef

.PHONY: floorplan scan pdn place picture check_floorplan

# STAGES
floorplan: $(LAYOUT_DIR)/floorplan/mstrx.odb
scan: $(LAYOUT_DIR)/scan/mstrx.odb
pdn: $(LAYOUT_DIR)/pdn/mstrx.odb
place: $(LAYOUT_DIR)/place/mstrx.odb

# Each stage reruns when the hash of its script, settings and input database changes
$(LAYOUT_DIR)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$@,flow/floorplan.tcl $(FLOW_SETTINGS) $(NETLIST),$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/floorplan/mstrx.odb: $(LAYOUT_DIR)/floorplan/inputs.sha
	$(call run_stage,floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/scan/inputs.sha: $(LAYOUT_DIR)/floorplan/mstrx.odb FORCE
	$(call stamp,$@,flow/scan_swap.tcl $(FLOW_SETTINGS) $(LAYOUT_DIR)/floorplan/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/scan/mstrx.odb: $(LAYOUT_DIR)/scan/inputs.sha
	$(call run_stage,scan,flow/scan_swap.tcl)

$(LAYOUT_DIR)/pdn/inputs.sha: $(LAYOUT_DIR)/scan/mstrx.odb FORCE
	$(call stamp,$@,flow/pdn.tcl $(FLOW_SETTINGS) $(LAYOUT_DIR)/scan/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/pdn/mstrx.odb: $(LAYOUT_DIR)/pdn/inputs.sha
	$(call run_stage,pdn,flow/pdn.tcl)

$(LAYOUT_DIR)/place/inputs.sha: $(LAYOUT_DIR)/pdn/mstrx.odb FORCE
	$(call stamp,$@,flow/place.tcl $(FLOW_SETTINGS) $(FUNC_SDC) constraints/mstrx_common.sdc $(LAYOUT_DIR)/pdn/mstrx.odb,$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT_DIR)/place/mstrx.odb: $(LAYOUT_DIR)/place/inputs.sha
	$(call run_stage,place,flow/place.tcl)
	cat $(LAYOUT_DIR)/place/place.rpt

# PICTURE
picture: $(PICTURE)

$(PICTURE): flow/picture.tcl $(LAYOUT_DIR)/place/mstrx.odb
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/place/picture.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_DIR)/place/picture.log; exit 1; }

# CHECKS
check_floorplan: $(LAYOUT_DIR)/place/mstrx.odb
	LAYOUT_DIR=$(LAYOUT_DIR) python3 scripts/check_floorplan.py
ALL_TARGETS += place picture check_floorplan
