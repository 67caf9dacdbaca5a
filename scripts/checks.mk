include tools/scan.mk

CHECK_DIR ?= $(BUILD)/checks
SIGNOFF_RUN ?= build/signoff/$(TOP)
CELL_LEFS := $(filter-out $(TECH_LEF),$(LEF_FILES))

.PHONY: scan-shift current-density targets account size own-checks

# SCAN SHIFT
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_TIMEOUT_S := 600
SCAN_REPORT := $(LAYOUT_DIR)/stitch/scan.rpt
SCAN_NETLIST := $(LAYOUT_DIR)/final/$(TOP).v
SCAN_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	tb/mstrx_probe_pkg.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv

scan-shift:
	rm -rf $(SCAN_DIR)
	python3 scripts/scan_shift.py prepare --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
		--models $(SCAN_MODELS) --out $(SCAN_DIR)
	cd $(SCAN_DIR) && timeout $(SCAN_TIMEOUT_S) $(call scan_sim_run,files.f,mstrx_scan_tb,$$(cat plusargs)) > shift.log 2>&1 \
		|| { tail -20 shift.log; exit 1; }
	python3 scripts/scan_shift.py judge --report $(SCAN_REPORT) --log $(SCAN_DIR)/shift.log

# CURRENT DENSITY
current-density:
	python3 scripts/current_density.py --lef $(TECH_LEF) --def $(LAYOUT_DIR)/final/$(TOP).def \
		--ir $(SIGNOFF_RUN)/ir --report $(SIGNOFF_RUN)/report.json

# TARGETS
targets:
	python3 scripts/targets.py --layout $(LAYOUT_DIR) --synth $(SYNTH_DIR)/results.rpt \
		--report $(SIGNOFF_RUN)/report.json --lef $(TECH_LEF) --cell-lef $(CELL_LEFS)

# ACCOUNT
# Area by unit and by layout step, and the power split, of the routed database that the sign-off run was made on
ACCOUNT_REPORT := $(CHECK_DIR)/account.rpt

account:
	@mkdir -p $(CHECK_DIR)
	rm -f $(ACCOUNT_REPORT)
	python3 scripts/area_account.py --layout $(LAYOUT_DIR) --synth $(SYNTH_DIR) --lef $(LEF_FILES) \
		--liberty $(SLOW_LIBS) --power $(SIGNOFF_RUN)/power/instances.tsv --report $(SIGNOFF_RUN)/report.json \
		--out $(ACCOUNT_REPORT)

# SIZE
# The specification's Size section gives the whole design synthesized at each deskew depth that it allows
SIZE_DEPTHS := 8 16 32

size:
	@for depth in $(SIZE_DEPTHS); do \
		dir=build/size/depth$$depth; mkdir -p $$dir; \
		sed "s/parameter int DESKEW_DEPTH = 16$$/parameter int DESKEW_DEPTH = $$depth/" rtl/mstrx.sv > $$dir/mstrx.sv; \
		grep -q "parameter int DESKEW_DEPTH = $$depth$$" $$dir/mstrx.sv || \
			{ echo "rtl/mstrx.sv has no DESKEW_DEPTH default of 16"; exit 1; }; \
		$(MAKE) --no-print-directory synth BUILD=$$dir \
			RTL_FILES="$(patsubst rtl/mstrx.sv,$$dir/mstrx.sv,$(RTL_FILES))" > $$dir/make.log 2>&1 || \
			{ tail -5 $$dir/make.log; exit 1; }; \
		echo "DESKEW_DEPTH $$depth: $$(grep -E '^(cells|registers|area) ' $$dir/synth/results.rpt | tr '\n' ' ')"; \
	done

own-checks: xcheck scan-shift current-density targets

