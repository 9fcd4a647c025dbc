# ----------------------------------------------------------------
# equivalence.mk: eqcheck of the flow's last netlist against the RTL
# ----------------------------------------------------------------
# Included by the Makefile, which sets BUILD, CHECK_SUBDIR, LAYOUT_RESULTS
# (the revision's results), RTL_FILES and EQUIV_STAGE (the flow stage
# whose database is proved).
# eqcheck refuses paths through links and inputs in its working folder,
# so the job runs in the real folder with its inputs one folder below.

EQUIV_DIR   = $(realpath $(BUILD))$(CHECK_SUBDIR)/equivalence
EQUIV_KIT   = $(PDK_ROOT)/sky130A/libs.ref
EQUIV_LIBS  = $(EQUIV_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(EQUIV_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
EQUIV_WALL ?= 2400

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equivalence

equivalence: $(LAYOUT_RESULTS)/$(EQUIV_STAGE).odb $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	ODB_FILE=$(LAYOUT_RESULTS)/$(EQUIV_STAGE).odb NETLIST_FILE=$(EQUIV_DIR)/in/layout.v \
	    laypnr -exit -no_init -threads 4 $(PROJECT_ROOT)/flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 $(PROJECT_ROOT)/scripts/drop_output_port.py scan_out $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/net.v
	cd $(PROJECT_ROOT) && gatesyn ref --top fold_engine $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --ignore-assertions --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: fold_engine" \
	    "verilog_design2_top: fold_engine" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [clk, cfg_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: [in/stages]" \
	    "budget_wall_s: $(EQUIV_WALL)" \
	    "threads: 8" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: eqcheck exit $$status (only 0 is a proof)"; exit 1; fi
	@echo "equivalence: $(EQUIV_STAGE) netlist proved equal to the RTL"
