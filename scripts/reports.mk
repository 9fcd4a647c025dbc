# ----------------------------------------------------------------
# reports.mk: worst paths and clock insertion of a sign-off run
# ----------------------------------------------------------------

# Included by the Makefile, which sets BUILD, CHECK_BUILD, CONFIG,
# LAYOUT_BUILD, REVISION, PLATFORM_DIR, CELL_LIBS, MACRO_VIEWS, SRAM_KIT
# and SRAM_MASTER.

SIGNOFF_RUN   = $(BUILD)/signoff/$(basename $(notdir $(CONFIG)))
REPORTS_WORK ?= $(CHECK_BUILD)/checks/reports

# ================================================================
# Worst paths
# ================================================================

# The sign-off run times with OpenROAD itself, and the paths are timed
# again with the same binary: the layout tool's timer reads the out_ and
# profile_ paths of R23 up to 0.34 ns away from the sign-off figures.
PATH_TIMER ?= openroad

WORST_PATHS = python3 scripts/worst_paths.py --def $(LAYOUT_BUILD)/final.def \
	--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	      $(MACRO_VIEWS)/$(SRAM_MASTER).lef \
	--cell-libs $(CELL_LIBS) --sram-lib $(SRAM_KIT)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib \
	--tool $(PATH_TIMER) --threads 4

.PHONY: worst-paths worst-paths-fault

worst-paths:
	mkdir -p $(REPORTS_WORK)
	$(WORST_PATHS) $(SIGNOFF_RUN) --work $(REPORTS_WORK)/worst_paths \
	    --output runs/excerpts/worst_paths_$(REVISION).txt

# The same script on a copy of the run whose setup slacks below 1 ns read
# negative must fail on the database's slack; and on a copy whose hold
# rows from profile_ready are taken out and whose hold rows at the profile
# output unit read 90 ns higher, it must fail on the port path that it
# then times from profile_ready
WORST_PATHS_FAULT = $(REPORTS_WORK)/worst_paths_fault

worst-paths-fault:
	rm -rf $(WORST_PATHS_FAULT)
	mkdir -p $(WORST_PATHS_FAULT)/timing
	ln -s $(SIGNOFF_RUN)/report.json $(SIGNOFF_RUN)/parasitics $(WORST_PATHS_FAULT)/
	cp -rs $(SIGNOFF_RUN)/timing/func $(WORST_PATHS_FAULT)/timing/
	rm $(WORST_PATHS_FAULT)/timing/func/ss_100C_1v60/sta.tsv
	sed -f tests/cases/worst_paths_fault.sed $(SIGNOFF_RUN)/timing/func/ss_100C_1v60/sta.tsv \
	    > $(WORST_PATHS_FAULT)/timing/func/ss_100C_1v60/sta.tsv
	! $(WORST_PATHS) $(WORST_PATHS_FAULT) --work $(WORST_PATHS_FAULT)/work \
	    --output $(WORST_PATHS_FAULT)/excerpt.txt > $(WORST_PATHS_FAULT)/log.txt 2>&1
	grep "^worst_paths: FAIL .* slack at .*: database .*, sign-off -" $(WORST_PATHS_FAULT)/log.txt
	rm $(WORST_PATHS_FAULT)/timing/func/ss_100C_1v60/sta.tsv $(WORST_PATHS_FAULT)/timing/func/ff_n40C_1v95/sta.tsv
	ln -s $(SIGNOFF_RUN)/timing/func/ss_100C_1v60/sta.tsv $(WORST_PATHS_FAULT)/timing/func/ss_100C_1v60/sta.tsv
	sed -f tests/cases/worst_paths_absent_fault.sed $(SIGNOFF_RUN)/timing/func/ff_n40C_1v95/sta.tsv \
	    > $(WORST_PATHS_FAULT)/timing/func/ff_n40C_1v95/sta.tsv
	! $(WORST_PATHS) $(WORST_PATHS_FAULT) --work $(WORST_PATHS_FAULT)/work \
	    --output $(WORST_PATHS_FAULT)/excerpt.txt > $(WORST_PATHS_FAULT)/log_absent.txt 2>&1
	grep -E "^worst_paths: FAIL profile_in(: the run has 0 min rows at | min path to .*, but the run's worst there is \+9)" \
	    $(WORST_PATHS_FAULT)/log_absent.txt
	@echo "worst-paths-fault: the altered sign-off slack disagrees with the database, and the port path timed from profile_ready finds the run's worst hold at its end raised or gone, as they must"

# ================================================================
# Clock insertion
# ================================================================

.PHONY: clock-insertion clock-insertion-fault

clock-insertion:
	python3 scripts/clock_insertion.py $(SIGNOFF_RUN) --output runs/excerpts/clock_insertion_$(REVISION).txt

# A copy of the sign-off run's func timing (folder 1), linked file by
# file, with the sta.tsv of one corner (2) passed through a fault's sed
# script (3)
define faulted_timing
	rm -rf $(1)
	mkdir -p $(1)/timing
	cp -rs $(SIGNOFF_RUN)/timing/func $(1)/timing/
	rm $(1)/timing/func/$(2)/sta.tsv
	sed -f $(3) $(SIGNOFF_RUN)/timing/func/$(2)/sta.tsv > $(1)/timing/func/$(2)/sta.tsv
endef

# The same script on a copy of the run without the reference row of clk
# at the typical corner must fail on it
CLOCK_INSERTION_FAULT = $(REPORTS_WORK)/clock_insertion_fault

clock-insertion-fault:
	$(call faulted_timing,$(CLOCK_INSERTION_FAULT),tt_025C_1v80,tests/cases/clock_insertion_fault.sed)
	! python3 scripts/clock_insertion.py $(CLOCK_INSERTION_FAULT) \
	    --output $(CLOCK_INSERTION_FAULT)/excerpt.txt > $(CLOCK_INSERTION_FAULT)/log.txt 2>&1
	grep "^clock_insertion: FAIL .*tt_025C_1v80/sta.tsv: no reference row of clk" $(CLOCK_INSERTION_FAULT)/log.txt
	@echo "clock-insertion-fault: the missing reference row fails, as it must"
