# ==============================================================================
# eco.tcl   Timing ECO on the routed database
# ==============================================================================

# Runs in the detailed router's session, since the router cannot take up
# the routes of a database written and read back (DRT-1010 on its own pin
# patches). The routed wires are extracted with the kit's rules, and only if
# an endpoint misses does the ECO change anything: cells on failing paths
# are sized up or their pins swapped, never buffered, so every net keeps its
# routed topology. The changed cells are legalized and their nets routed
# again.

# The flow sources this file inside a procedure, so its names are global.
set ::eco_margin 0.05
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set ::eco_margin $::env(ECO_SETUP_MARGIN)
}
set ::eco_dir [file join $::env(RESULTS_DIR) eco]
file mkdir $::eco_dir

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

proc eco_extract {name} {
  set spef [file join $::eco_dir $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

set_propagated_clock [all_clocks]
eco_extract routed

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
utl::info FLW 60 [format "routed, extracted: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

if {$setup_before >= $::eco_margin && $hold_before >= 0} {
  utl::info FLW 61 "no ECO needed"
  return
}

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
repair_timing -setup -setup_margin $::eco_margin -sequence "sizeup,swap" -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

if {[info exists ::all_args]} {
  detailed_route {*}$::all_args
} else {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  utl::error FLW 62 "nets left unrouted after the ECO"
}

eco_extract eco
set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]
utl::info FLW 63 [format "after the ECO: setup %.3f ns (was %.3f), hold %.3f ns (was %.3f)" \
                    $setup_after $setup_before $hold_after $hold_before]
report_checks -path_delay max -group_path_count 5 -format end -digits 3
