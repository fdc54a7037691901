# ==============================================================================
# Makefile   Build targets for Roscoff-ISL
# ==============================================================================

SHELL     := /bin/bash
BUILD_DIR ?= $(CURDIR)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

ORFS_WORK    = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/roscoff_chip/base
ORFS_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/roscoff_chip/base
# The ORFS makefile runs its stages one at a time; -j1 keeps it so when make
# test runs the function and layout tests side by side.
ORFS         = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK)

# ------------------------------------------------------------------------------
# Implementation stages
# ------------------------------------------------------------------------------

# grt stops after global routing, so congestion can be judged before the
# detailed router starts.
.PHONY: synth floorplan place cts grt route finish
synth floorplan place cts grt route finish:
	$(ORFS) $@

# The synthesis script's check that the netlist is flat must fail on a copy
# that leaves the read selects as levels of their own.
SYNTH_BAD_DIR = $(BUILD_DIR)/synth_flat_bad
.PHONY: synth_flat_bad
synth_flat_bad:
	rm -rf $(SYNTH_BAD_DIR)
	mkdir -p $(SYNTH_BAD_DIR)
	sed '/^setattr -mod -unset keep_hierarchy sram_read_select\*$$/d' flow/synth.tcl > $(SYNTH_BAD_DIR)/synth.tcl
	! grep -q 'unset keep_hierarchy sram_read_select' $(SYNTH_BAD_DIR)/synth.tcl
	if $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SYNTH_BAD_DIR)/orfs \
	     SYNTH_SCRIPT=$(SYNTH_BAD_DIR)/synth.tcl synth > $(SYNTH_BAD_DIR)/synth.log 2>&1; then \
	  echo "synth_flat_bad FAIL: synthesis passed with the read selects left hierarchical"; exit 1; \
	fi
	grep 'netlist not flat: .*sram_read_select' $(SYNTH_BAD_DIR)/synth.log
	echo "synth_flat_bad PASS: synthesis fails on a netlist that is not flat"

.PHONY: clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish
clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish:
	$(ORFS) $@

# Any other ORFS target, for example 'make orfs-gui_place'
orfs-%:
	$(ORFS) $*

# ------------------------------------------------------------------------------
# Final GDS with seal ring and fill
# ------------------------------------------------------------------------------

# The flow's merged GDS gets the kit's seal ring, the kit's metal fill and the
# project's own Activ and GatPoly fill, and replaces the flow's 6_final.gds.
# The kit's own Activ fill is left out because it runs for hours at this size.
KIT_KLAYOUT  = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
               klayout -n sg13g2 -zz
KIT_SCRIPTS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_AREA    := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)
GDS_WORK     = $(BUILD_DIR)/gds

.PHONY: gds
gds: $(ORFS_RESULTS)/6_1_merged.gds flow/gds_seal.py flow/gds_fill.py
	mkdir -p $(GDS_WORK)
	$(KIT_KLAYOUT) -r flow/gds_seal.py -rd input=$< -rd output=$(GDS_WORK)/sealed.gds \
	  -rd die="$(DIE_AREA)"
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ \
	  -rd output_file=$(GDS_WORK)/metal_fill.gds $(GDS_WORK)/sealed.gds
	$(KIT_KLAYOUT) -r flow/gds_fill.py -rd input=$(GDS_WORK)/metal_fill.gds \
	  -rd output=$(ORFS_RESULTS)/6_final.gds

$(ORFS_RESULTS)/6_1_merged.gds:
	$(ORFS) finish

# ------------------------------------------------------------------------------
# Placement checks and picture
# ------------------------------------------------------------------------------

.PHONY: check_floorplan place_image
check_floorplan: $(ORFS_RESULTS)/3_place.odb
	CHECK_ODB=$< CHECK_CHAINS=$(ORFS_RESULTS)/scan_chains.txt CHECK_CONFIG=$(CURDIR)/flow/config.mk \
	  openroad -exit -no_splash -no_init tests/check_floorplan.tcl

place_image: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(ORFS_RESULTS)/3_place.odb flow/image.tcl
	IMAGE_ODB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -gui flow/image.tcl

$(ORFS_RESULTS)/3_place.odb:
	$(ORFS) place

# ------------------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------------------

# Insertion delay and skew of every mode at the slow and fast corners, on the
# latest of the final, routed and clock-tree databases
CLOCK_ODB ?= $(firstword $(wildcard $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/5_route.odb \
                                    $(ORFS_RESULTS)/4_cts.odb))

.PHONY: clock_report
CLOCK_REPORT_DIR ?= $(BUILD_DIR)/clock_report
clock_report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR)

# ------------------------------------------------------------------------------
# Tests (the continuous integration set)
# ------------------------------------------------------------------------------

SIGNOFF      = signoff run signoff/roscoff.toml
SIGNOFF_OUT  = $(BUILD_DIR)/signoff
PLACED_ODB   = $(ORFS_RESULTS)/3_place.odb

.PHONY: test test_function test_layout model_selftest
test:
	$(MAKE) -j2 test_function test_layout

# Testbench on the RTL, with coverage and mutants; the ECO's patch must
# still apply to the RTL and give the test-mode read data of the table, and
# the read-data test must fail on a copy with two taps swapped
test_function: model_selftest eco1_source eco1_read_test eco1_read_test_bad
	$(SIGNOFF) -j 6 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

model_selftest:
	$(PYTHON) model/roscoff_model.py --selftest

# Flow through placement, the floorplan and scan targets, and the constraints
# of every mode on the placed database
test_layout: $(PLACED_ODB)
	$(MAKE) check_floorplan
	$(SIGNOFF) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# ------------------------------------------------------------------------------
# Scan and four-state checks
# ------------------------------------------------------------------------------

SCAN_ODB       ?= $(PLACED_ODB)
SCAN_CHAINS    ?= $(ORFS_RESULTS)/scan_chains.txt
SCAN_SIMULATOR ?= verilator
SCAN_OUT       ?= $(BUILD_DIR)/scan
XCHECK_RTL     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan_sim xcheck

# Shift and capture through the four chains of the placed netlist
scan_sim:
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(SCAN_OUT) \
	  SCAN_SIMULATOR=$(SCAN_SIMULATOR) tests/scan_sim.sh

# Control outputs free of X after the reset, RTL in Icarus
xcheck:
	XCHECK_DIR=$(BUILD_DIR)/xcheck RTL_FILES="$(XCHECK_RTL)" tests/xcheck.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole flow from the checkout to the sealed and filled GDS of release
# 1.0, then two branches side by side. Release 1.0: the project's own checks
# on its build (floorplan, pads and utilization on the placed database; scan
# shift and capture on the final netlist; clock insertion delay and skew in
# every mode at the slow and fast corners; the four-state reset check) and
# the sign-off run of signoff/roscoff.toml. ECO 1: its build from the release
# database, its own checks, the sign-off run of signoff/roscoff_eco1.toml and
# the hand-off views. Every step runs even if an earlier one fails; the
# target fails at the end if any step failed, and build/signoff/summary.txt
# lists them.
SIGNOFF_JOBS ?= 7
SIGNOFF_STEPS = check_floorplan check_layers scan_sim_final scan_cut scan_cut_request clock_report xcheck signoff_run ir_map
ECO1_SIGNOFF_STEPS = eco1 eco1_check_layers eco1_overflow eco1_overflow_bad eco1_scan_sim eco1_scan_cut eco1_clock_report eco1_xcheck \
                     eco1_signoff_run eco1_port_windows eco1_ir_map eco1_image views views_check

.PHONY: signoff signoff_release signoff_eco1 signoff_run scan_sim_final ir_map check_layers
signoff: gds
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/summary*.txt
	@$(MAKE) -j2 signoff_release signoff_eco1
	@cat $(SIGNOFF_OUT)/summary_roscoff.txt $(SIGNOFF_OUT)/summary_eco1.txt > $(SIGNOFF_OUT)/summary.txt
	@cat $(SIGNOFF_OUT)/summary.txt
	@tail -n 1 $(SIGNOFF_OUT)/signoff_run.log $(SIGNOFF_OUT)/eco1_signoff_run.log
	@! grep -q '^FAIL' $(SIGNOFF_OUT)/summary.txt

signoff_release:
	@mkdir -p $(SIGNOFF_OUT)
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) $$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$result roscoff $$step (log $(SIGNOFF_OUT)/$$step.log)" | tee -a $(SIGNOFF_OUT)/summary_roscoff.txt; \
	done

signoff_eco1:
	@mkdir -p $(SIGNOFF_OUT)
	@for step in $(ECO1_SIGNOFF_STEPS); do \
	  if $(MAKE) $$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$result roscoff_eco1 $$step (log $(SIGNOFF_OUT)/$$step.log)" | tee -a $(SIGNOFF_OUT)/summary_eco1.txt; \
	done

# Signal wires on Metal5 and below, ports above only on the bond pads
check_layers:
	CHECK_ODB=$(ORFS_RESULTS)/6_final.odb openroad -exit -no_splash -no_init tests/check_layers.tcl

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff_run:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/roscoff

# Scan on the final netlist: no flip-flop masked, and every SRAM address,
# data and enable pin and every enable request observed by a capture
SCAN_FINAL_ODB ?= $(ORFS_RESULTS)/6_final.odb
scan_sim_final:
	$(MAKE) scan_sim SCAN_ODB=$(SCAN_FINAL_ODB) SCAN_OUT=$(BUILD_DIR)/scan_final SCAN_SRAM=observe

# The same check on a copy whose bypass no longer sees one SRAM pin must fail
# on that pin alone.
SCAN_CUT_PIN ?= u_core.u_acq0.u_macro/A_DIN[3]
SCAN_CUT_DIR  = $(BUILD_DIR)/scan_cut
.PHONY: scan_cut
scan_cut:
	mkdir -p $(SCAN_CUT_DIR)
	if $(MAKE) scan_sim SCAN_ODB=$(SCAN_FINAL_ODB) SCAN_OUT=$(SCAN_CUT_DIR)/run SCAN_SRAM=observe \
	     SCAN_CUT_PIN='$(SCAN_CUT_PIN)' > $(SCAN_CUT_DIR)/scan_cut.log 2>&1; then \
	  echo "scan_cut FAIL: the scan simulation passed with $(SCAN_CUT_PIN) cut"; exit 1; \
	fi
	grep '^SCAN SRAM \(pin\|request\) .* not observed' $(SCAN_CUT_DIR)/scan_cut.log
	test "$$(grep -c '^SCAN SRAM \(pin\|request\) .* not observed' $(SCAN_CUT_DIR)/scan_cut.log)" = 1
	grep -qF 'SCAN SRAM pin $(SCAN_CUT_PIN) not observed' $(SCAN_CUT_DIR)/scan_cut.log
	echo "scan_cut PASS: the scan simulation fails on $(SCAN_CUT_PIN) alone"

# The same for an enable request whose read-select input is moved to a tie
SCAN_CUT_REQUEST    ?= u_core.u_tb.bist_men_request
SCAN_CUT_REQUEST_DIR = $(BUILD_DIR)/scan_cut_request
.PHONY: scan_cut_request
scan_cut_request:
	mkdir -p $(SCAN_CUT_REQUEST_DIR)
	if $(MAKE) scan_sim SCAN_ODB=$(SCAN_FINAL_ODB) SCAN_OUT=$(SCAN_CUT_REQUEST_DIR)/run SCAN_SRAM=observe \
	     SCAN_CUT_REQUEST='$(SCAN_CUT_REQUEST)' > $(SCAN_CUT_REQUEST_DIR)/scan_cut.log 2>&1; then \
	  echo "scan_cut_request FAIL: the scan simulation passed with $(SCAN_CUT_REQUEST) cut"; exit 1; \
	fi
	grep '^SCAN SRAM \(pin\|request\) .* not observed' $(SCAN_CUT_REQUEST_DIR)/scan_cut.log
	test "$$(grep -c '^SCAN SRAM \(pin\|request\) .* not observed' $(SCAN_CUT_REQUEST_DIR)/scan_cut.log)" = 1
	grep -qF 'SCAN SRAM request $(SCAN_CUT_REQUEST) not observed' $(SCAN_CUT_REQUEST_DIR)/scan_cut.log
	echo "scan_cut_request PASS: the scan simulation fails on $(SCAN_CUT_REQUEST) alone"

# Maps of the static drop on VDD and VSS from the pin voltages of the sign-off
# check 'ir', at the typical corner's 1.2 V: one up to the 1.6% limit, one up
# to IR_SCALE_MV (the worst drop unless set, so that a before and an after
# map can share it), and the worst pins over the die and the hot spots.
IR_DIR      ?= $(SIGNOFF_OUT)/roscoff/ir
IR_MAP      ?= $(BUILD_DIR)/ir_map
IR_SCALE_MV ?= worst
IR_MAP_ARGS  = --die $(wordlist 3,4,$(DIE_AREA)) --supply 1.2 --limit-pct 1.6 --pixel 8 \
               --hotspot 'correlators=^u_core\.u_correlator_bank\.' \
               --hotspot 'viterbi=^u_core\.u_viterbi\.(u_acs_array|u_traceback)\.' \
               VDD=$(IR_DIR)/VDD.voltage.csv VSS=$(IR_DIR)/VSS.voltage.csv
ir_map:
	$(PYTHON) flow/ir_map.py $(IR_MAP_ARGS) --out $(IR_MAP).png --table $(IR_MAP).txt
	$(PYTHON) flow/ir_map.py $(IR_MAP_ARGS) --out $(IR_MAP)-hotspot.png --scale-mv $(IR_SCALE_MV)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, abstract, netlists, timing models, parasitics and mode constraints of
# the hand-off database, ECO 1's, in build/views. The GDS is the one that
# signoff judged, and the parasitics are the sign-off run's own extraction,
# so eco1_signoff_run must have run on the same database first.
VIEWS_RESULTS    ?= $(ECO1_RESULTS)
VIEWS_PARASITICS ?= $(SIGNOFF_OUT)/roscoff_eco1/parasitics
VIEWS_DIR     = $(BUILD_DIR)/views
VIEWS_LOGS    = $(BUILD_DIR)/views_logs
VIEWS_MODES   = func shift bist
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_JOBS   ?= 3
VIEWS_FILES   = roscoff_chip.gds roscoff_chip.lef roscoff_chip.v roscoff_chip.pg.v \
                $(foreach corner,$(VIEWS_CORNERS),roscoff_chip_$(corner).lib roscoff_chip_$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),roscoff_chip_$(mode).sdc)
VIEWS_ENV     = VIEWS_DIR=$(VIEWS_DIR) VIEWS_LOGS=$(VIEWS_LOGS) VIEWS_JOBS=$(VIEWS_JOBS) \
                VIEWS_MODES="$(VIEWS_MODES)" VIEWS_CORNERS="$(VIEWS_CORNERS)"

.PHONY: views views_check
views:
	rm -rf $(VIEWS_DIR) $(VIEWS_LOGS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/roscoff_chip.gds
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_PARASITICS)/$$corner.spef $(VIEWS_DIR)/roscoff_chip_$$corner.spef || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views \
	  VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb $(VIEWS_ENV)
	@for view in $(VIEWS_FILES); do \
	  if [ ! -s $(VIEWS_DIR)/$$view ]; then echo "VIEWS FAIL: $$view is missing or empty"; exit 1; fi; \
	done
	@echo "VIEWS PASS: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"

# Each SDC with the netlist and SPEF of every corner, each timing model and
# the abstract, in plain sta and openroad sessions
views_check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_views.tcl RUN_LOG_NAME_STEM=views_check \
	  CHECK_DIR=$(BUILD_DIR)/views_check $(VIEWS_ENV)

# ------------------------------------------------------------------------------
# Pinout
# ------------------------------------------------------------------------------

# Pad table of the final database in doc/pinout.rst, which is committed. The
# script fails when the pads stand in another order than flow/floorplan.tcl
# gives.
.PHONY: pinout
pinout:
	PINOUT_ODB=$(ORFS_RESULTS)/6_final.odb openroad -exit -no_splash -no_init flow/pinout.tcl

# ------------------------------------------------------------------------------
# Pad timing windows
# ------------------------------------------------------------------------------

# Windows at the pads, strobe capture and worst slacks of mode func at each
# sign-off corner, and the tester windows of mode shift at the slow and fast
# corners, on a final database with its sign-off run's extraction, in the
# table layout of doc/integration.rst (4.3, 4.4, 4.6, 6.2). Each mode and
# corner has a session of its own. PORT_WINDOWS_RUN names the run in the
# tables. The hand-off's figures come from eco1_port_windows.
PORT_WINDOWS_ODB           ?= $(ORFS_RESULTS)/6_final.odb
PORT_WINDOWS_PARASITICS    ?= $(SIGNOFF_OUT)/roscoff/parasitics
PORT_WINDOWS_DIR           ?= $(BUILD_DIR)/port_windows
PORT_WINDOWS_CORNERS        = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PORT_WINDOWS_SHIFT_CORNERS  = slow_1p08V_125C fast_1p32V_m40C
PORT_WINDOWS_RUN           ?= unnamed

.PHONY: port_windows
port_windows:
	rm -rf $(PORT_WINDOWS_DIR) $(PORT_WINDOWS_DIR).txt
	mkdir -p $(PORT_WINDOWS_DIR)
	for session in $(addprefix func:,$(PORT_WINDOWS_CORNERS)) $(addprefix shift:,$(PORT_WINDOWS_SHIFT_CORNERS)); do \
	  mode=$${session%%:*}; corner=$${session#*:}; \
	  PORT_WINDOWS_MODE=$$mode PORT_WINDOWS_CORNER=$$corner PORT_WINDOWS_ODB=$(PORT_WINDOWS_ODB) \
	  PORT_WINDOWS_SPEF=$(PORT_WINDOWS_PARASITICS)/$$corner.spef \
	  PORT_WINDOWS_RESULT=$(PORT_WINDOWS_DIR)/$${mode}_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -no_init -threads 1 flow/port_windows.tcl \
	    > $(PORT_WINDOWS_DIR)/$${mode}_$$corner.log 2>&1 || { tail -n 5 $(PORT_WINDOWS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done
	PORT_WINDOWS_DIR=$(PORT_WINDOWS_DIR) PORT_WINDOWS_CORNERS="$(PORT_WINDOWS_CORNERS)" \
	  PORT_WINDOWS_SHIFT_CORNERS="$(PORT_WINDOWS_SHIFT_CORNERS)" \
	  PORT_WINDOWS_RUN=$(PORT_WINDOWS_RUN) PORT_WINDOWS_TABLE=$(PORT_WINDOWS_DIR).txt \
	  openroad -exit -no_splash -no_init flow/port_windows.tcl

# ==============================================================================
# ECO 1, release 1.1: SRAM read bypass in test mode
# ==============================================================================

# Release 1.0 above stays as it was built. The ECO patches a copy of the RTL,
# synthesizes it with the same script, and edits the final database of 1.0.
ECO1_DIR       = $(BUILD_DIR)/eco1
ECO1_SOURCE    = $(ECO1_DIR)/source
ECO1_NEW_FILES = rtl/sram_read_select.sv
ECO1_FILES     = $(addprefix $(ECO1_SOURCE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(ECO1_NEW_FILES))
ECO1_ORFS_WORK = $(ECO1_DIR)/orfs
ECO1_RESULTS   = $(ECO1_ORFS_WORK)/results/ihp-sg13g2/roscoff_chip/base
ECO1_ORFS      = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 WORK_HOME=$(ECO1_ORFS_WORK) VERILOG_FILES="$(ECO1_FILES)"

.PHONY: eco1_source eco1_synth

# Patched copy of the RTL
eco1_source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl $(ECO1_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < eco/read_select.patch

# Test-mode read data of the seven wrappers against the specification's table
.PHONY: eco1_read_test eco1_read_test_bad
eco1_read_test: eco1_source
	READ_TEST_DIR=$(ECO1_DIR)/read_test RTL_FILES="$(ECO1_FILES)" eco/read_select_test.sh

# The same test on a copy with the two parity bits swapped must fail on
# exactly those two bits of every wrapper.
ECO1_BAD_DIR = $(ECO1_DIR)/read_test_bad
eco1_read_test_bad: eco1_source
	rm -rf $(ECO1_BAD_DIR)
	mkdir -p $(ECO1_BAD_DIR)/source
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_BAD_DIR)/source/
	sed -i -e 's|FUNCTIONAL_BIT = WORD_BITS / 2 - 1;|FUNCTIONAL_BIT = WORD_BITS / 2;|' \
	       -e 's|BIST_BIT       = WORD_BITS / 2;|BIST_BIT       = WORD_BITS / 2 - 1;|' \
	  $(ECO1_BAD_DIR)/source/rtl/sram_read_select.sv
	if READ_TEST_DIR=$(ECO1_BAD_DIR)/run RTL_FILES="$(subst $(ECO1_SOURCE)/,$(ECO1_BAD_DIR)/source/,$(ECO1_FILES))" \
	     eco/read_select_test.sh > $(ECO1_BAD_DIR)/test.log 2>&1; then \
	  echo "eco1_read_test_bad FAIL: the test passed with the parity bits swapped"; exit 1; \
	fi
	grep '^READ_SELECT FAIL .* bit ' $(ECO1_BAD_DIR)/test.log
	test "$$(grep -c '^READ_SELECT FAIL .* bit ' $(ECO1_BAD_DIR)/test.log)" = 14
	test "$$(grep -cE '^READ_SELECT FAIL u_core\.(u_(acq|rxfb|txfb)[01] bit (15|16)|u_tb bit (31|32)):' \
	  $(ECO1_BAD_DIR)/test.log)" = 14
	echo "eco1_read_test_bad PASS: the test fails on the two swapped bits of every wrapper"

# Synthesis of the patched RTL with the release's script. The read-select
# modules stay levels of their own there; the flat copy is the reference
# netlist of the ECO's sign-off, and the cells of each read-select instance
# go to a list for the ECO stage.
ECO1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

eco1_synth: eco1_source
	rm -rf $(ECO1_ORFS_WORK)
	$(ECO1_ORFS) synth
	yosys -q -l $(ECO1_DIR)/flatten.log -p "\
	  $(foreach lib,$(ECO1_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog $(ECO1_RESULTS)/1_2_yosys.v; hierarchy -check -top roscoff_chip; \
	  write_json $(ECO1_DIR)/synth_hierarchy.json; \
	  flatten; opt_clean; write_verilog -noattr $(ECO1_DIR)/synth.v"
	$(PYTHON) eco/read_select_cone.py $(ECO1_DIR)/synth_hierarchy.json $(ECO1_DIR)/read_select.tcl

# The ECO stage on release 1.0's final database, written as the fill stage
# of the ECO's own flow folder, then its final report and merged GDS
ECO1_START ?= $(ORFS_RESULTS)/6_final.odb

.PHONY: eco1_stage
eco1_stage:
	rm -rf $(ECO1_DIR)/stage
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
	  ECO1_START_ODB=$(ECO1_START) ECO1_CONES=$(ECO1_DIR)/read_select.tcl ECO1_WORK=$(ECO1_DIR)/stage

# Final report, merged GDS, then seal ring and fill as for release 1.0
.PHONY: eco1 eco1_finish
eco1_finish:
	$(ECO1_ORFS) do-6_report
	$(ECO1_ORFS) do-gds
	mkdir -p $(ECO1_DIR)/gds
	$(KIT_KLAYOUT) -r flow/gds_seal.py -rd input=$(ECO1_RESULTS)/6_1_merged.gds \
	  -rd output=$(ECO1_DIR)/gds/sealed.gds -rd die="$(DIE_AREA)"
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ \
	  -rd output_file=$(ECO1_DIR)/gds/metal_fill.gds $(ECO1_DIR)/gds/sealed.gds
	$(KIT_KLAYOUT) -r flow/gds_fill.py -rd input=$(ECO1_DIR)/gds/metal_fill.gds \
	  -rd output=$(ECO1_RESULTS)/6_final.gds

# The whole ECO from release 1.0's final database
eco1:
	$(MAKE) eco1_synth
	$(MAKE) eco1_stage
	$(MAKE) eco1_finish

# ------------------------------------------------------------------------------
# Checks of the ECO's build
# ------------------------------------------------------------------------------

ECO1_SIGNOFF = signoff run signoff/roscoff_eco1.toml

.PHONY: eco1_check_layers eco1_overflow eco1_overflow_bad eco1_scan_sim eco1_scan_cut eco1_clock_report eco1_xcheck eco1_signoff_run eco1_port_windows eco1_ir_map
eco1_check_layers:
	CHECK_ODB=$(ECO1_RESULTS)/6_final.odb openroad -exit -no_splash -no_init tests/check_layers.tcl

# Global-route overflow of the final placement, which the ECO's incremental
# routing does not report
ECO1_OVERFLOW_DIR ?= $(ECO1_DIR)/overflow
eco1_overflow:
	OVERFLOW_ODB=$(ECO1_RESULTS)/6_final.odb OVERFLOW_DIR=$(ECO1_OVERFLOW_DIR)/final \
	  openroad -exit -no_splash -no_init eco/eco1_overflow.tcl

# The same check with 80% of every layer's capacity taken away must fail on
# the router's overflow. Two extra iterations stop the router within minutes.
eco1_overflow_bad:
	mkdir -p $(ECO1_OVERFLOW_DIR)
	if OVERFLOW_ODB=$(ECO1_RESULTS)/6_final.odb OVERFLOW_DIR=$(ECO1_OVERFLOW_DIR)/bad \
	     OVERFLOW_ADJUSTMENT=0.80 OVERFLOW_ITERATIONS=2 \
	     openroad -exit -no_splash -no_init eco/eco1_overflow.tcl > $(ECO1_OVERFLOW_DIR)/bad.log 2>&1; then \
	  echo "eco1_overflow_bad FAIL: the overflow check passed with 80% of every layer taken away"; exit 1; \
	fi
	grep -E '^OVERFLOW FAIL: [1-9][0-9]*$$' $(ECO1_OVERFLOW_DIR)/bad.log
	echo "eco1_overflow_bad PASS: the overflow check fails on the router's overflow"

# No flip-flop masked, and every SRAM address, data and enable pin observed
# by a capture. The chains are those of release 1.0.
eco1_scan_sim:
	$(MAKE) scan_sim SCAN_ODB=$(ECO1_RESULTS)/6_final.odb SCAN_OUT=$(ECO1_DIR)/scan_final SCAN_SRAM=observe

# The same check on a copy whose bypass no longer sees one SRAM pin must fail
# on that pin.
ECO1_CUT_PIN = u_core.u_acq0.u_macro/A_DIN[3]
eco1_scan_cut:
	if $(MAKE) scan_sim SCAN_ODB=$(ECO1_RESULTS)/6_final.odb SCAN_OUT=$(ECO1_DIR)/scan_cut SCAN_SRAM=observe \
	     SCAN_CUT_PIN='$(ECO1_CUT_PIN)' > $(ECO1_DIR)/scan_cut.log 2>&1; then \
	  echo "eco1_scan_cut FAIL: the scan simulation passed with $(ECO1_CUT_PIN) cut"; exit 1; \
	fi
	grep '^SCAN SRAM pin .* not observed' $(ECO1_DIR)/scan_cut.log
	test "$$(grep -c '^SCAN SRAM pin .* not observed' $(ECO1_DIR)/scan_cut.log)" = 1
	grep -qF 'SCAN SRAM pin $(ECO1_CUT_PIN) not observed' $(ECO1_DIR)/scan_cut.log
	echo "eco1_scan_cut PASS: the scan simulation fails on $(ECO1_CUT_PIN) alone"

eco1_clock_report:
	$(MAKE) clock_report CLOCK_ODB=$(ECO1_RESULTS)/6_final.odb CLOCK_REPORT_DIR=$(ECO1_DIR)/clock_report

eco1_xcheck:
	XCHECK_DIR=$(ECO1_DIR)/xcheck RTL_FILES="$(ECO1_FILES)" tests/xcheck.sh

eco1_signoff_run:
	$(ECO1_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/roscoff_eco1

# Pad and tester windows of the hand-off, from the ECO's sign-off extraction
eco1_port_windows:
	$(MAKE) port_windows PORT_WINDOWS_ODB=$(ECO1_RESULTS)/6_final.odb \
	  PORT_WINDOWS_PARASITICS=$(SIGNOFF_OUT)/roscoff_eco1/parasitics PORT_WINDOWS_DIR=$(ECO1_DIR)/port_windows

eco1_ir_map:
	$(MAKE) ir_map IR_DIR=$(SIGNOFF_OUT)/roscoff_eco1/ir IR_MAP=$(ECO1_DIR)/ir_map

# Picture of the ECO's cells on the final layout
.PHONY: eco1_image
eco1_image:
	IMAGE_ODB=$(ECO1_RESULTS)/6_final.odb IMAGE_FILE=$(ECO1_DIR)/eco1.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -gui eco/eco1_image.tcl
