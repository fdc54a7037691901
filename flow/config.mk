# ==============================================================================
# config.mk   ORFS settings for the Roscoff-ISL chip
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
PYTHON      ?= python3

KIT_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR = $(KIT_DIR)/sg13g2_sram
IO_DIR   = $(KIT_DIR)/sg13g2_io
SRAMS    = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export DESIGN_NAME     = roscoff_chip
export DESIGN_NICKNAME = roscoff_chip
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

DESIGN_LIST = import json, os, sys; \
  d = json.load(open(sys.argv[1])); \
  print(" ".join(os.path.join(sys.argv[2], f) for f in (d.get(sys.argv[3]) or [])))

export VERILOG_FILES        := $(shell $(PYTHON) -c '$(DESIGN_LIST)' $(DESIGN_JSON) $(PROJECT_DIR) files)
export VERILOG_INCLUDE_DIRS := $(shell $(PYTHON) -c '$(DESIGN_LIST)' $(DESIGN_JSON) $(PROJECT_DIR) inc)
export SYNTH_HDL_FRONTEND    = slang

# The mode SDC sources its neighbours relative to its own path, and ORFS copies
# SDC_FILE into the results folder, so the flow reads a one-line file that
# sources it where it stands.
export ROSCOFF_SDC    ?= $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE        = $(FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000

# ------------------------------------------------------------------------------
# Libraries: stdcells from the platform, SRAMs and pads from the kit
# ------------------------------------------------------------------------------

export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
                         $(IO_DIR)/gds/sg13g2_io.gds \
                         $(PLATFORM_DIR)/gds/bondpad_70x70.gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                        $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                        $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# Pads out of reach of ABC and the resizer, which would otherwise use input
# pads as buffers.
export DONT_USE_CELLS   += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The project's own script maps flat with a delay target (flow/synth.tcl).
# Flat instance names join the hierarchy with dots (u_core.u_acq0.u_macro).
export SYNTH_SCRIPT            = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL      = 0
export REMOVE_ABC_BUFFERS      = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline of the RTL freeze: 52% utilization (standard cells after scan and
# before the tree, plus the SRAMs, over the core) on the frozen netlist. Its
# placed cells (683,334 um2, run freeze-place) and the SRAMs (934,277 um2)
# need a core of 3,110,790 um2. The core keeps its height of 530 rows
# (2,003.40 um) and is 3,235 sites of 0.48 um wide (1,552.80 um), 3,110,880
# um2, with about 380 um from core to die edge on every side.
export DIE_AREA  = 0 0 2312.64 2760
export CORE_AREA = 379.68 378.00 1932.48 2381.40

export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
# Grid vias that pdngen lays inside the pad ring's cells are removed again
export POST_PDN_TCL       = $(FLOW_DIR)/io_vias.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

export MACRO_HALO = 20

# Spare cell groups (flow/spare_cells.tcl), placed when the rows are cut: one
# in each tile of about 200 um each way whose free rows cover a quarter of
# it, and one more in a tile whose rows lie beyond SPARE_REACH um of them.
export SPARE_PITCH    = 200
export SPARE_MIN_ROWS = 0.25
export SPARE_REACH    = 150

# Wire parasitics fitted to the extraction of run signoff-1
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Cells fill a third of the free rows. At 0.50 they spread further over the
# correlator and ACS area than at 0.60, for 9% more wire and the same
# congestion estimate in global placement.
export PLACE_DENSITY          = 0.50
# Design repair keeps 30% below the capacitance limits and 20% below the slew
# limits: route-1's extracted wires took SRAM outputs 51% over their 64 fF.
export CAP_MARGIN             = 30
export SLEW_MARGIN            = 20
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/sram_pin_buffers.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS            = 4
export SCAN_RTL_FILES         = $(VERILOG_FILES)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Leaves of eight sinks meet the library's fanout limit. CTS_ARGS replaces
# the flow's own flags, so the cluster size and buffer distance are repeated
# there. A distance of 250 um gave the least insertion and spread among 100,
# 150, 200 and 250.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
# Leaves reach 80 um across at most: route-1's leaves beside TB spanned 270
# um across the macro and reached their sinks with 210 ps of slew.
export CTS_CLUSTER_DIAMETER = 80
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                          -distance_between_buffers $(CTS_BUF_DISTANCE) \
                          -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                          -sink_clustering_buffer sg13g2_buf_8

# Repair runs in the hook, after the SRAMs, clock gates and the SPI clock mux
# are moved onto the flip-flop tree and the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
# Route-1 lost 0.25 ns of setup and 0.045 ns of hold from the tree to the
# extracted routed design with margins of 0.10 and 0.05.
export SETUP_SLACK_MARGIN     = 0.25
export HOLD_SLACK_MARGIN      = 0.10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The slew at every clock tree pin is checked on global-route parasitics,
# and a pin over the limit stops the flow before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_slew.tcl

# Antenna repair rounds after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Timing and antenna ECOs on the routed design, in the router's session
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Plain fill cells only. The kit's decap cells break M1.b next to routed
# Metal1.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The flow's own static IR analysis in the final report is left out: it
# stops the flow at the first break in a supply net (PSM-0069), before the
# GDS, and the sign-off checks grid and ir judge the supply nets and their
# drop on the finished layout.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

export NUM_CORES = 8
export OR_SEED   = 1623
