# ==============================================================================
# synth.tcl   Flat synthesis of roscoff_chip onto the SG13G2 cells
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# The read select of each SRAM wrapper stays a level of its own until its
# cells are mapped, so that its gates read the nets at the macro pins and not
# an equal function of the registers behind them. Every other level is
# flattened.
setattr -mod -unset keep_hierarchy *
setattr -mod -set keep_hierarchy 1 sram_read_select*

# The registers are marked keep before any optimisation, so that synthesis
# does not merge equal registers into one flip-flop. Merged, a few
# flip-flops served the shift strobes of all thirty correlators across the
# bank, and one the step pipelines of both loop filters, and the 76 registers
# merged away had no partner in sign-off's comparison with the RTL (run
# route-1, runs/signoff-route-1.rst).
synth -flatten -top $::env(DESIGN_NAME) -run :coarse
yosys proc
yosys flatten
setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$aldff

# Booth multipliers and Kogge-Stone carry chains: with ripple carries the
# 32-bit phase accumulators and the tag counters missed by 2 to 3 ns at the
# first placement.
synth -flatten -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -top $::env(DESIGN_NAME) -run coarse:
chformal -remove
delete t:\$print
opt -purge

# Registers keep their RTL names, which the equivalence proofs match on.
renames -wire

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set cell_lib [lindex $::env(LIB_FILES) 0]

dfflibmap -liberty $cell_lib {*}$lib_dont_use_args
opt
setundef -zero

# Delay-driven mapping at the core period. The stock area script gave a third
# more cells for the same logic, mostly two-input gates and inverters.
abc -D $::env(ABC_CLOCK_PERIOD_IN_PS) -liberty $cell_lib {*}$lib_dont_use_args \
    -constr $::env(OBJECTS_DIR)/abc.constr

splitnets
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)

# ------------------------------------------------------------------------------
# Read-select cells into the flat netlist
# ------------------------------------------------------------------------------

# Public cell names survive flattening, so the flow finds the bypass cells
# as u_core.u_<wrapper>.u_read_select.<cell>.
yosys rename -enumerate -pattern _%_ sram_read_select*/t:*
setattr -mod -unset keep_hierarchy sram_read_select*
flatten
opt_clean -purge

set levels [tee -q -s result.string select -list-mod =* =A:blackbox %d =A:whitebox %d]
if {[string trim $levels] ne $::env(DESIGN_NAME)} {
  error "netlist not flat: [join $levels {, }]"
}

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
