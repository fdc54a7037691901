# ==============================================================================
# place_repair.tcl   Setup repair after placement
# ==============================================================================

# The flow holds test_mode at 0 by case analysis, which keeps the resizer
# off its net, so the pad alone drove its 139 pins with 2.5 ns of slew in
# route-1. The net gets its buffer tree with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# Sizing and buffering against the placed wires, so that placed timing
# already shows what is left to the RTL. Hold waits for the clock tree.
repair_timing -setup -setup_margin 0.0 -verbose
report_worst_slack -max
report_tns

# Bypass taps onto the SRAM pin nets behind the pin buffers
source [file join [file dirname [info script]] sram_bypass_taps.tcl]

# Buffers from repair join the supply nets by the grid's connection rules.
global_connect

# Supply straps over the hot spots, on the cells' global placement
source [file join [file dirname [info script]] hotspot_straps.tcl]
