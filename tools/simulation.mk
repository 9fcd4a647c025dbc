# ----------------------------------------------------------------
# simulation.mk: reset, scan and pass-through simulations with poppy
# ----------------------------------------------------------------
# Included by the Makefile, which sets BUILD, CHECK_BUILD, PROJECT_ROOT,
# RTL_FILES and LAYOUT_RESULTS (the revision's results).

SIM_DIR   = $(BUILD)/reset_unknown
SIM_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_CELL_MODELS = poppy sim -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v -DFUNCTIONAL \
                  -DUNIT_DELAY= --seed 1 --threads 4
SIM_RUN   = $(SIM_CELL_MODELS) --top reset_unknown_tb

.PHONY: reset-unknown reset-unknown-fault

reset-unknown:
	mkdir -p $(SIM_DIR)
	$(SIM_RUN) $(RTL_FILES) $(SIM_SRAM) $(PROJECT_ROOT)/tests/reset_unknown_tb.sv > $(SIM_DIR)/sim.log 2>&1 || \
	    { grep -v "Writing\|Reading" $(SIM_DIR)/sim.log | tail -20; exit 1; }
	grep "^reset_unknown:\|^RESET UNKNOWN" $(SIM_DIR)/sim.log
	grep -q "^RESET UNKNOWN PASS" $(SIM_DIR)/sim.log

# The same simulation on a copy of the RTL whose feed valid bits reset to
# an unknown value must fail
reset-unknown-fault:
	rm -rf $(SIM_DIR)/fault
	mkdir -p $(SIM_DIR)/fault
	sed -f $(PROJECT_ROOT)/tests/cases/reset_unknown_fault.sed $(PROJECT_ROOT)/rtl/sample_feed.sv > $(SIM_DIR)/fault/sample_feed.sv
	! cmp -s $(PROJECT_ROOT)/rtl/sample_feed.sv $(SIM_DIR)/fault/sample_feed.sv
	! $(SIM_RUN) $(patsubst $(PROJECT_ROOT)/rtl/sample_feed.sv,$(SIM_DIR)/fault/sample_feed.sv,$(RTL_FILES)) \
	    $(SIM_SRAM) $(PROJECT_ROOT)/tests/reset_unknown_tb.sv > $(SIM_DIR)/fault/sim.log 2>&1
	grep -q "^RESET UNKNOWN FAIL" $(SIM_DIR)/fault/sim.log
	@echo "reset-unknown-fault: unknown valid bits after reset fail the simulation, as they must"

# ================================================================
# Scan shift through every chain of the final netlist
# ================================================================

SHIFT_DIR = $(CHECK_BUILD)/scan_shift
SHIFT_RUN = $(SIM_CELL_MODELS) -nospecify --top scan_shift_tb

.PHONY: scan-shift scan-shift-fault

$(SHIFT_DIR)/final.v: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(SHIFT_DIR)
	ODB_FILE=$< NETLIST_FILE=$@ laypnr -exit -no_init -threads 4 $(PROJECT_ROOT)/flow/write_netlist.tcl > $(SHIFT_DIR)/netlist.log 2>&1

scan-shift: $(SHIFT_DIR)/final.v
	$(SHIFT_RUN) $< $(SIM_SRAM) $(PROJECT_ROOT)/tests/scan_shift_tb.sv > $(SHIFT_DIR)/sim.log 2>&1 || \
	    { grep -v "Writing\|Reading" $(SHIFT_DIR)/sim.log | tail -20; exit 1; }
	grep "^scan_shift:\|^SCAN SHIFT" $(SHIFT_DIR)/sim.log
	grep -q "^SCAN SHIFT PASS" $(SHIFT_DIR)/sim.log

# The same shift through a netlist with one scan enable tied low must fail
scan-shift-fault: $(SHIFT_DIR)/final.v
	sed -f $(PROJECT_ROOT)/tests/cases/scan_shift_fault.sed $< > $(SHIFT_DIR)/fault.v
	! cmp -s $< $(SHIFT_DIR)/fault.v
	! $(SHIFT_RUN) $(SHIFT_DIR)/fault.v $(SIM_SRAM) $(PROJECT_ROOT)/tests/scan_shift_tb.sv > $(SHIFT_DIR)/fault.log 2>&1
	grep -q "^SCAN SHIFT FAIL" $(SHIFT_DIR)/fault.log
	@echo "scan-shift-fault: the tied scan enable breaks its chain, as it must"

# ================================================================
# Pass-through latency on the final netlist
# ================================================================

LATENCY_DIR = $(CHECK_BUILD)/pass_latency
LATENCY_RUN = $(SIM_CELL_MODELS) -nospecify --top pass_latency_tb

.PHONY: pass-latency pass-latency-fault

pass-latency: $(SHIFT_DIR)/final.v
	mkdir -p $(LATENCY_DIR)
	$(LATENCY_RUN) $< $(SIM_SRAM) $(PROJECT_ROOT)/tests/pass_latency_tb.sv > $(LATENCY_DIR)/sim.log 2>&1 || \
	    { grep -v "Writing\|Reading" $(LATENCY_DIR)/sim.log | tail -20; exit 1; }
	grep "^pass_latency:\|^PASS LATENCY" $(LATENCY_DIR)/sim.log
	grep -q "^PASS LATENCY PASS" $(LATENCY_DIR)/sim.log

# The same run on a netlist with one out_data bit fed from the third stage
# must fail
pass-latency-fault: $(SHIFT_DIR)/final.v
	mkdir -p $(LATENCY_DIR)
	sed -f $(PROJECT_ROOT)/tests/cases/pass_latency_fault.sed $< > $(LATENCY_DIR)/fault.v
	! cmp -s $< $(LATENCY_DIR)/fault.v
	! $(LATENCY_RUN) $(LATENCY_DIR)/fault.v $(SIM_SRAM) $(PROJECT_ROOT)/tests/pass_latency_tb.sv > $(LATENCY_DIR)/fault.log 2>&1
	grep -q "^PASS LATENCY FAIL" $(LATENCY_DIR)/fault.log
	@echo "pass-latency-fault: the early out_data bit fails the simulation, as it must"
