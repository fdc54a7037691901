# ==============================================================================
# cts_repair.tcl   Clock taps and timing repair on the built tree
# ==============================================================================

# The flow drops SDC_FILE by now, so the flow's SDC is found beside this
# script. With the tree built, the mode file propagates the clocks.
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow.sdc]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_taps.tcl]

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

# The copied clock gates share their enable and scan enable nets, which now
# reach over two hundred pins and need buffer trees first.
estimate_parasitics -placement
repair_design_helper

# The SRAM inputs need up to 0.91 ns of hold at the slow corner, most of it
# paid by delay cells here. HOLD_SLACK_MARGIN adds a little for routing.
repair_timing_helper

# Bypass taps onto the SRAM pin nets behind the hold delay cells. The pin
# nets stay as they are from here on.
set ::bypass_taps_freeze 1
source [file join [file dirname [info script]] sram_bypass_taps.tcl]

# Clock buffers are padded by two sites a side while they are legalized, so
# that no two abut on one rail. Signoff-2 had a buf_16 and two buf_8 side by
# side at the correlators, on the worst VSS rail of the chip.
set clock_buffers {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
  set output [[sta::sta_to_db_inst $cell] getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend clock_buffers $cell
  }
}
utl::info CTS 901 "Placement padding on [llength $clock_buffers] clock buffers"
set_placement_padding -instances $clock_buffers -left 2 -right 2

detailed_placement
check_placement -verbose
set_placement_padding -instances $clock_buffers -left 0 -right 0
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
