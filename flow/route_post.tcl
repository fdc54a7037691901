# ==============================================================================
# route_post.tcl   Timing and antenna ECOs on the routed design
# ==============================================================================

source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] antenna_eco.tcl]
