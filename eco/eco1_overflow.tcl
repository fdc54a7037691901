# ==============================================================================
# eco1_overflow.tcl   Global-route overflow of the ECO's final placement
# ==============================================================================

# The ECO's incremental global route reports no overflow figure, so the final
# placement is routed globally again from scratch, with the flow's layers
# and adjustments, in a session that writes nothing back. The detailed wires
# are dropped first, since the global router skips a net that has them.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(OVERFLOW_ODB)
set_thread_count 4
remove_fillers
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join $project_dir flow fastroute.tcl]
if {[info exists ::env(OVERFLOW_ADJUSTMENT)]} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(OVERFLOW_ADJUSTMENT)
  }
}
global_route -verbose

# global_route stops with an error if overflow remains, so reaching this line
# means none. OVERFLOW_ADJUSTMENT takes most of every layer's capacity away,
# to see the check fail.
puts "OVERFLOW PASS: global route of the final placement without overflow"
