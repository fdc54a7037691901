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

.PHONY: check_floorplan check_floorplan_bad place_image
check_floorplan: $(ORFS_RESULTS)/3_place.odb
	CHECK_ODB=$< CHECK_CHAINS=$(ORFS_RESULTS)/scan_chains.txt CHECK_CONFIG=$(CURDIR)/flow/config.mk \
	  openroad -exit -no_splash -no_init tests/check_floorplan.tcl

# The same check on a copy with the spare group nearest the core centre
# removed and a spare flip-flop of the next group clocked from a scan
# flip-flop's clock net must fail on exactly the spare rules that see these
# faults: the grid, the reach, the ties and the clocks.
FLOORPLAN_BAD = $(BUILD_DIR)/check_floorplan_bad
check_floorplan_bad: $(ORFS_RESULTS)/3_place.odb
	rm -rf $(FLOORPLAN_BAD)
	mkdir -p $(FLOORPLAN_BAD)
	FAULT_ODB=$< FAULT_OUT=$(FLOORPLAN_BAD)/3_place.odb \
	  openroad -exit -no_splash -no_init tests/spare_faults.tcl > $(FLOORPLAN_BAD)/faults.log 2>&1
	grep '^SPARE FAULT' $(FLOORPLAN_BAD)/faults.log
	if CHECK_ODB=$(FLOORPLAN_BAD)/3_place.odb CHECK_CHAINS=$(ORFS_RESULTS)/scan_chains.txt \
	     CHECK_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_splash -no_init tests/check_floorplan.tcl \
	     > $(FLOORPLAN_BAD)/check.log 2>&1; then \
	  echo "check_floorplan_bad FAIL: the check passed with two spare faults"; exit 1; \
	fi
	grep '^FAIL spare ' $(FLOORPLAN_BAD)/check.log
	removed=$$(sed -n 's/^SPARE FAULT removed //p' $(FLOORPLAN_BAD)/faults.log); \
	clocked=$$(sed -n 's/^SPARE FAULT clocked \([^ ]*\) .*/\1/p' $(FLOORPLAN_BAD)/faults.log); \
	grep -qE "^FAIL spare groups: 1 of [0-9]+ grid tiles have no group \($$removed\)$$" $(FLOORPLAN_BAD)/check.log && \
	grep -qE "^FAIL spare reach: " $(FLOORPLAN_BAD)/check.log && \
	grep -qF "FAIL spare inputs: 1 not on a tie net of their own group ($$clocked)" $(FLOORPLAN_BAD)/check.log && \
	grep -qF "FAIL spare clocks: 1 spare pins on clock nets ($$clocked on " $(FLOORPLAN_BAD)/check.log && \
	test "$$(grep -c '^FAIL spare ' $(FLOORPLAN_BAD)/check.log)" = 4 || \
	  { echo "check_floorplan_bad FAIL: the check did not fail on exactly the four spare rules"; exit 1; }
	echo "check_floorplan_bad PASS: the check fails on the removed group, its reach and the clocked spare flip-flop"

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
# latest of the final, routed and clock-tree databases. A routed database is
# read with the sign-off run's extraction of each corner.
CLOCK_ODB        ?= $(firstword $(wildcard $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/5_route.odb \
                                       $(ORFS_RESULTS)/4_cts.odb))
CLOCK_PARASITICS ?= $(SIGNOFF_OUT)/roscoff/parasitics

.PHONY: clock_report clock_report_bad
CLOCK_REPORT_DIR ?= $(BUILD_DIR)/clock_report
clock_report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR)

# The same check on a copy of the final database whose buffer in front of the
# latest sink of the check's own run is an sg13g2_buf_1 must fail at the slow
# corner of every mode with more skew than that run, and with one of that
# buffer's clock pins as the latest sink.
CLOCK_REPORT_BAD_DIR = $(BUILD_DIR)/clock_report_bad
clock_report_bad:
	rm -rf $(CLOCK_REPORT_BAD_DIR)
	mkdir -p $(CLOCK_REPORT_BAD_DIR)
	test -f $(CLOCK_REPORT_DIR)/func.slow.txt || \
	  { echo "clock_report_bad FAIL: no result of make clock_report in $(CLOCK_REPORT_DIR)"; exit 1; }
	CLOCK_REPORT_BAD_SOURCE=$(ORFS_RESULTS)/6_final.odb CLOCK_REPORT_BAD_ODB=$(CLOCK_REPORT_BAD_DIR)/weak.odb \
	  CLOCK_REPORT_BAD_GOOD=$(CLOCK_REPORT_DIR)/func.slow.txt \
	  CLOCK_REPORT_BAD_BUFFER=$(CLOCK_REPORT_BAD_DIR)/buffer.txt CLOCK_REPORT_BAD_SINKS=$(CLOCK_REPORT_BAD_DIR)/sinks.txt \
	  openroad -exit -no_splash -no_init tests/clock_report_bad.tcl
	if $(MAKE) clock_report CLOCK_ODB=$(CLOCK_REPORT_BAD_DIR)/weak.odb \
	     CLOCK_REPORT_DIR=$(CLOCK_REPORT_BAD_DIR)/run > $(CLOCK_REPORT_BAD_DIR)/check.log 2>&1; then \
	  echo "clock_report_bad FAIL: the check passed with a weak leaf buffer"; exit 1; \
	fi
	grep -E '^(func|shift|bist) +slow +clk .* FAIL$$' $(CLOCK_REPORT_BAD_DIR)/check.log
	test "$$(grep -cE '^(func|shift|bist) +slow +clk .* FAIL$$' $(CLOCK_REPORT_BAD_DIR)/check.log)" = 3
	for mode in func shift bist; do \
	  latest=$$(sed -nE "s/^  $$mode\.slow\.clk: [^,]+, (.+)$$/\1/p" $(CLOCK_REPORT_BAD_DIR)/check.log); \
	  grep -qxF "$$latest" $(CLOCK_REPORT_BAD_DIR)/sinks.txt || \
	    { echo "clock_report_bad FAIL: latest $$mode sink '$$latest' is not behind the weak buffer"; exit 1; }; \
	  good=$$(awk '$$3 == "clk" {print $$6 - $$5}' $(CLOCK_REPORT_DIR)/$$mode.slow.txt); \
	  bad=$$(awk '$$3 == "clk" {print $$6 - $$5}' $(CLOCK_REPORT_BAD_DIR)/run/$$mode.slow.txt); \
	  awk -v good="$$good" -v bad="$$bad" 'BEGIN {exit !(good != "" && bad > good)}' || \
	    { echo "clock_report_bad FAIL: $$mode skew $$bad ns is not above the good run's $$good ns"; exit 1; }; \
	done
	echo "clock_report_bad PASS: the check fails at the slow corner of every mode behind $$(cat $(CLOCK_REPORT_BAD_DIR)/buffer.txt)"

# ------------------------------------------------------------------------------
# Clock tree slew
# ------------------------------------------------------------------------------

# Slew at every pin of the clock trees, from the core-side output of each
# clock pad to the clock pins, in every mode at the three sign-off corners,
# on a final database with its sign-off run's extraction. Each mode and
# corner has a session of its own.
CLOCK_SLEW_ODB         ?= $(ORFS_RESULTS)/6_final.odb
CLOCK_SLEW_PARASITICS  ?= $(SIGNOFF_OUT)/roscoff/parasitics
CLOCK_SLEW_DIR         ?= $(BUILD_DIR)/clock_slew
CLOCK_SLEW_MODES        = func shift bist
CLOCK_SLEW_CORNERS      = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_SLEW_ENV          = CLOCK_SLEW_ODB=$(CLOCK_SLEW_ODB) CLOCK_SLEW_PARASITICS=$(CLOCK_SLEW_PARASITICS) \
                          CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR) FLOW_HOME=$(FLOW_HOME)

.PHONY: clock_slew clock_slew_bad
clock_slew:
	rm -rf $(CLOCK_SLEW_DIR) $(CLOCK_SLEW_DIR).txt
	mkdir -p $(CLOCK_SLEW_DIR)
	for mode in $(CLOCK_SLEW_MODES); do for corner in $(CLOCK_SLEW_CORNERS); do \
	  $(CLOCK_SLEW_ENV) CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner \
	  CLOCK_SLEW_SPEF=$(CLOCK_SLEW_PARASITICS)/$$corner.spef CLOCK_SLEW_RESULT=$(CLOCK_SLEW_DIR)/$${mode}_$$corner.txt \
	  openroad -exit -no_splash -no_init -threads 1 flow/clock_slew.tcl \
	    > $(CLOCK_SLEW_DIR)/$${mode}_$$corner.log 2>&1 || tail -n 1 $(CLOCK_SLEW_DIR)/$${mode}_$$corner.log; \
	done; done
	$(CLOCK_SLEW_ENV) CLOCK_SLEW_MODES="$(CLOCK_SLEW_MODES)" CLOCK_SLEW_CORNERS="$(CLOCK_SLEW_CORNERS)" \
	  openroad -exit -no_splash -no_init flow/clock_slew.tcl > $(CLOCK_SLEW_DIR).txt; \
	  status=$$?; cat $(CLOCK_SLEW_DIR).txt; exit $$status

# The same check on a copy of the database whose buffer below the clk pad is
# an sg13g2_buf_1 must fail on that buffer's output in every mode and corner.
CLOCK_SLEW_BAD_DIR = $(BUILD_DIR)/clock_slew_bad
clock_slew_bad:
	rm -rf $(CLOCK_SLEW_BAD_DIR)
	mkdir -p $(CLOCK_SLEW_BAD_DIR)
	CLOCK_SLEW_BAD_SOURCE=$(CLOCK_SLEW_ODB) CLOCK_SLEW_BAD_ODB=$(CLOCK_SLEW_BAD_DIR)/weak.odb \
	  CLOCK_SLEW_BAD_PIN=$(CLOCK_SLEW_BAD_DIR)/pin.txt \
	  openroad -exit -no_splash -no_init tests/clock_slew_bad.tcl
	if $(MAKE) clock_slew CLOCK_SLEW_ODB=$(CLOCK_SLEW_BAD_DIR)/weak.odb \
	     CLOCK_SLEW_DIR=$(CLOCK_SLEW_BAD_DIR)/run > $(CLOCK_SLEW_BAD_DIR)/check.log 2>&1; then \
	  echo "clock_slew_bad FAIL: the check passed with a weak buffer below the clk pad"; exit 1; \
	fi
	grep -F " $$(cat $(CLOCK_SLEW_BAD_DIR)/pin.txt) OVER" $(CLOCK_SLEW_BAD_DIR)/check.log
	test "$$(grep -cF " $$(cat $(CLOCK_SLEW_BAD_DIR)/pin.txt) OVER" $(CLOCK_SLEW_BAD_DIR)/check.log)" = \
	  $(words $(foreach mode,$(CLOCK_SLEW_MODES),$(CLOCK_SLEW_CORNERS)))
	echo "clock_slew_bad PASS: the check fails on $$(cat $(CLOCK_SLEW_BAD_DIR)/pin.txt) in every mode and corner"

# ------------------------------------------------------------------------------
# Tests (the continuous integration set)
# ------------------------------------------------------------------------------

SIGNOFF      = signoff run signoff/roscoff.toml
SIGNOFF_OUT  = $(BUILD_DIR)/signoff
PLACED_ODB   = $(ORFS_RESULTS)/3_place.odb

.PHONY: test test_function test_layout model_selftest
test:
	$(MAKE) -j2 test_function test_layout

# Testbench on the RTL, with coverage and mutants. The SRAM wrappers must give
# the test-mode read data of the table, and their test must fail on a copy
# without a request tap.
test_function: model_selftest read_select_test read_select_test_bad
	$(SIGNOFF) -j 6 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

model_selftest:
	$(PYTHON) model/roscoff_model.py --selftest

# Test-mode read data of the seven SRAM wrappers against the table
READ_TEST_DIR     = $(BUILD_DIR)/read_test
READ_TEST_BAD_DIR = $(BUILD_DIR)/read_test_bad
READ_TEST_RTL     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: read_select_test read_select_test_bad
read_select_test:
	READ_TEST_DIR=$(READ_TEST_DIR) RTL_FILES="$(READ_TEST_RTL)" tests/read_select_test.sh

# A copy without the functional request in its parity must fail on exactly
# that bit of every wrapper, 15 of the 1024x32 and 31 of the 256x64.
read_select_test_bad:
	rm -rf $(READ_TEST_BAD_DIR)
	mkdir -p $(READ_TEST_BAD_DIR)/source
	cp -r rtl $(READ_TEST_BAD_DIR)/source/
	sed -i 's/functional_parity = ^{men_request, macro_men,/functional_parity = ^{macro_men,/' \
	  $(READ_TEST_BAD_DIR)/source/rtl/sram_read_select.sv
	! cmp -s rtl/sram_read_select.sv $(READ_TEST_BAD_DIR)/source/rtl/sram_read_select.sv
	if READ_TEST_DIR=$(READ_TEST_BAD_DIR)/run RTL_FILES="$(addprefix $(READ_TEST_BAD_DIR)/source/,$(READ_TEST_RTL))" \
	     tests/read_select_test.sh > $(READ_TEST_BAD_DIR)/test.log 2>&1; then \
	  echo "read_select_test_bad FAIL: the test passed without the request tap"; exit 1; \
	fi
	grep '^READ_SELECT FAIL' $(READ_TEST_BAD_DIR)/test.log
	test "$$(grep -c '^READ_SELECT FAIL' $(READ_TEST_BAD_DIR)/test.log)" = 8
	test "$$(grep -cE '^READ_SELECT FAIL u_core\.(u_(acq|rxfb|txfb)[01] bit 15|u_tb bit 31): ' \
	  $(READ_TEST_BAD_DIR)/test.log)" = 7
	test "$$(grep -cE '^READ_SELECT u_core\.u_[a-z0-9]+: ' $(READ_TEST_BAD_DIR)/test.log)" = 7
	test "$$(grep '^READ_SELECT ' $(READ_TEST_BAD_DIR)/test.log | tail -1)" = "READ_SELECT FAIL: 7 errors"
	echo "read_select_test_bad PASS: the test fails on the request's parity bit of every wrapper and nowhere else"

# Flow through placement, the floorplan and scan targets with the spare
# rules' bad copy, and the constraints of every mode on the placed database
test_layout: $(PLACED_ODB)
	$(MAKE) check_floorplan
	$(MAKE) check_floorplan_bad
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
# Function against release 1.0
# ------------------------------------------------------------------------------

# Release commit of 1.0. Its RTL, taken from the clone's history, is the
# reference of the proof, so a shallow clone cannot run these targets.
RELEASE_1_0_COMMIT     = 781e413
RELEASE_EQUIV_DIR      = $(BUILD_DIR)/release_equiv
RELEASE_EQUIV_BAD      = $(RELEASE_EQUIV_DIR)/bad
RELEASE_EQUIV_LIST_BAD = $(RELEASE_EQUIV_DIR)/list_bad

.PHONY: release_equiv release_equiv_bad release_equiv_list_bad

# The whole chip, flattened, with test_mode and scan_en held at 0. Only the
# registers listed in tests/release_equiv.sh may differ, and all of them must.
release_equiv:
	RELEASE_EQUIV_DIR=$(RELEASE_EQUIV_DIR)/proof RELEASE_EQUIV_COMMIT=$(RELEASE_1_0_COMMIT) \
	  tests/release_equiv.sh

# The same proof on a copy of the RTL whose 1024x32 wrapper no longer holds
# the functional enable quiet around a BIST switch must fail on the A_MEN net
# of each of the six wrappers, and on nothing else.
release_equiv_bad:
	rm -rf $(RELEASE_EQUIV_BAD)
	mkdir -p $(RELEASE_EQUIV_BAD)/source
	cp -r rtl design.json $(RELEASE_EQUIV_BAD)/source/
	sed -i 's|^\(  assign men_request *= men && !bist_enable_q\) && !quiet_q;|\1;|' \
	  $(RELEASE_EQUIV_BAD)/source/rtl/sram_1024x32.sv
	@if cmp -s rtl/sram_1024x32.sv $(RELEASE_EQUIV_BAD)/source/rtl/sram_1024x32.sv; then \
	  echo "release_equiv_bad FAIL: the copy of sram_1024x32.sv was not changed"; exit 1; \
	fi
	@if RELEASE_EQUIV_DIR=$(RELEASE_EQUIV_BAD)/proof RELEASE_EQUIV_COMMIT=$(RELEASE_1_0_COMMIT) \
	     RELEASE_EQUIV_REVISED=$(RELEASE_EQUIV_BAD)/source \
	     tests/release_equiv.sh > $(RELEASE_EQUIV_BAD)/proof.log 2>&1; then \
	  echo "release_equiv_bad FAIL: the proof passed without quiet_q in men_request"; exit 1; \
	fi
	grep '^RELEASE EQUIV' $(RELEASE_EQUIV_BAD)/proof.log
	grep -q '^RELEASE EQUIV FAIL: 6 points unproved and 0 cells without a partner outside the listed registers, 0 listed' \
	  $(RELEASE_EQUIV_BAD)/proof.log
	test "$$(grep -c '^RELEASE EQUIV UNEXPECTED' $(RELEASE_EQUIV_BAD)/proof.log)" = 6
	test "$$(grep -cE '^RELEASE EQUIV UNEXPECTED u_core\.u_(acq|rxfb|txfb)[01]\.macro_men$$' \
	  $(RELEASE_EQUIV_BAD)/proof.log)" = 6
	@echo "release_equiv_bad PASS: the proof fails on the A_MEN net of the six 1024x32 wrappers"

# The same proof on a copy of the RTL in which reference_last_q resets to 0
# again, as in release 1.0, and prompt_epoch_pending_q resets to 1. The list
# must then be stale at reference_last_q, every other listed entry must show
# its difference, and prompt_epoch_pending_q must differ outside the list.
release_equiv_list_bad:
	rm -rf $(RELEASE_EQUIV_LIST_BAD)
	mkdir -p $(RELEASE_EQUIV_LIST_BAD)/source
	cp -r rtl design.json $(RELEASE_EQUIV_LIST_BAD)/source/
	sed -i -e "s|^\(      reference_last_q <= \)1'b1;|\11'b0;|" \
	  -e "s|^\(      prompt_epoch_pending_q <= \)1'b0;|\11'b1;|" $(RELEASE_EQUIV_LIST_BAD)/source/rtl/range_counter.sv
	@if [ "$$(diff rtl/range_counter.sv $(RELEASE_EQUIV_LIST_BAD)/source/rtl/range_counter.sv | grep -c '^>')" != 2 ]; then \
	  echo "release_equiv_list_bad FAIL: the copy of range_counter.sv does not differ in two lines"; exit 1; \
	fi
	@if RELEASE_EQUIV_DIR=$(RELEASE_EQUIV_LIST_BAD)/proof RELEASE_EQUIV_COMMIT=$(RELEASE_1_0_COMMIT) \
	     RELEASE_EQUIV_REVISED=$(RELEASE_EQUIV_LIST_BAD)/source \
	     tests/release_equiv.sh > $(RELEASE_EQUIV_LIST_BAD)/proof.log 2>&1; then \
	  echo "release_equiv_list_bad FAIL: the proof passed with a stale list and a register outside it"; exit 1; \
	fi
	grep '^RELEASE EQUIV' $(RELEASE_EQUIV_LIST_BAD)/proof.log
	grep -q '^RELEASE EQUIV FAIL: [1-9][0-9]* points unproved and 0 cells without a partner outside the listed registers, 1 listed' \
	  $(RELEASE_EQUIV_LIST_BAD)/proof.log
	test "$$(grep -c '^RELEASE EQUIV STALE' $(RELEASE_EQUIV_LIST_BAD)/proof.log)" = 1
	grep -q '^RELEASE EQUIV STALE u_core\.u_range_counter\.reference_last_q: no difference' $(RELEASE_EQUIV_LIST_BAD)/proof.log
	listed=$$(sed -n '/^expected="$$/,/^"$$/p' tests/release_equiv.sh | grep -c '^u_core\.'); \
	  test "$$listed" -ge 2 && test "$$(grep -c '^RELEASE EQUIV EXPECTED' $(RELEASE_EQUIV_LIST_BAD)/proof.log)" = $$((listed - 1))
	test "$$(grep -c '^RELEASE EQUIV UNEXPECTED' $(RELEASE_EQUIV_LIST_BAD)/proof.log)" -ge 1
	test "$$(grep -c '^RELEASE EQUIV UNEXPECTED' $(RELEASE_EQUIV_LIST_BAD)/proof.log)" = \
	  "$$(grep -cE '^RELEASE EQUIV UNEXPECTED u_core\.u_range_counter\.prompt_epoch_pending_q( D)?$$' $(RELEASE_EQUIV_LIST_BAD)/proof.log)"
	@echo "release_equiv_list_bad PASS: the proof fails on the stale reference_last_q and on prompt_epoch_pending_q"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole flow from the checkout to the sealed and filled GDS, then two
# groups of steps side by side. One runs the sign-off command and the steps
# that read its extraction (clock insertion and skew, clock tree slew, pad
# windows, IR maps, hand-off views). The other runs the project's own checks
# of the build (floorplan and spare cells, layers, the kit's decks inside
# the pad ring, scan shift and capture
# with every SRAM pin and enable request observed, the flat netlist, the
# four-state reset check, the proof against release 1.0). Every step runs even if an earlier
# one fails; the target fails at the end if any step failed, and
# build/signoff/summary.txt lists them.
SIGNOFF_JOBS ?= 7
SIGNOFF_MAIN_STEPS   = signoff_run clock_report clock_report_bad clock_slew clock_slew_bad port_windows ir_map views \
                       views_check
SIGNOFF_CHECKS_STEPS = check_floorplan check_floorplan_bad check_layers pad_ring_drc pad_ring_drc_bad scan_sim_final scan_cut scan_cut_request \
                       synth_flat_bad xcheck release_equiv release_equiv_bad release_equiv_list_bad

.PHONY: signoff signoff_main signoff_checks signoff_run scan_sim_final ir_map check_layers
signoff: gds
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/summary*.txt
	@$(MAKE) -j2 signoff_main signoff_checks
	@cat $(SIGNOFF_OUT)/summary_main.txt $(SIGNOFF_OUT)/summary_checks.txt > $(SIGNOFF_OUT)/summary.txt
	@cat $(SIGNOFF_OUT)/summary.txt
	@tail -n 1 $(SIGNOFF_OUT)/signoff_run.log
	@! grep -q '^FAIL' $(SIGNOFF_OUT)/summary.txt

signoff_main signoff_checks: signoff_%:
	@mkdir -p $(SIGNOFF_OUT)
	@for step in $(SIGNOFF_$(shell echo $* | tr a-z A-Z)_STEPS); do \
	  if $(MAKE) $$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$result roscoff $$step (log $(SIGNOFF_OUT)/$$step.log)" | tee -a $(SIGNOFF_OUT)/summary_$*.txt; \
	done

# Signal wires on Metal5 and below, ports above only on the bond pads
check_layers:
	CHECK_ODB=$(ORFS_RESULTS)/6_final.odb openroad -exit -no_splash -no_init tests/check_layers.tcl

# The kit's main and maximal decks inside the pad ring, which the sign-off
# check reads as black boxes: no marker beyond the kit's cells' own. The bad
# copy adds a Via4 array of the top cell's over one bond pad of the west side
# and must fail on it.
PAD_RING_JOBS ?= 6
PAD_RING_DIR   = $(BUILD_DIR)/pad_ring_drc
.PHONY: pad_ring_drc pad_ring_drc_bad
pad_ring_drc:
	$(PYTHON) tests/pad_ring_drc.py --gds $(ORFS_RESULTS)/6_final.gds --out $(PAD_RING_DIR)/good --jobs $(PAD_RING_JOBS)

pad_ring_drc_bad:
	mkdir -p $(PAD_RING_DIR)
	if $(PYTHON) tests/pad_ring_drc.py --gds $(ORFS_RESULTS)/6_final.gds --out $(PAD_RING_DIR)/bad \
	     --jobs $(PAD_RING_JOBS) --sides west --bad > $(PAD_RING_DIR)/bad.log 2>&1; then \
	  echo "pad_ring_drc_bad FAIL: the check passed with a Via4 array over a bond pad"; exit 1; \
	fi
	cat $(PAD_RING_DIR)/bad.log
	grep -q '^FAIL main V4\.b: ' $(PAD_RING_DIR)/bad.log
	! grep -q 'deck.*did not run\|timed out\|Traceback' $(PAD_RING_DIR)/bad.log
	echo "pad_ring_drc_bad PASS: the check fails on the Via4 array over the bond pad"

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
# the final database in build/views. The GDS is the one that signoff judged,
# and the parasitics are the sign-off run's own extraction, so signoff_run
# must have run on the same database first.
VIEWS_RESULTS    ?= $(ORFS_RESULTS)
VIEWS_PARASITICS ?= $(SIGNOFF_OUT)/roscoff/parasitics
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

# Windows at the pads and worst slacks of modes func and bist at each
# sign-off corner, the strobe capture of mode func, and the tester windows of
# mode shift at the slow and fast corners, on the final database with its
# sign-off run's extraction, in the table layout of doc/integration.rst (4.3,
# 4.4, 4.6, 6.2). Each mode and corner has a session of its own.
# PORT_WINDOWS_RUN names the run in the tables.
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
	for session in $(addprefix func:,$(PORT_WINDOWS_CORNERS)) $(addprefix bist:,$(PORT_WINDOWS_CORNERS)) \
	                 $(addprefix shift:,$(PORT_WINDOWS_SHIFT_CORNERS)); do \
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
