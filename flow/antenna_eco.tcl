# ==============================================================================
# antenna_eco.tcl   Diodes beside gates that routing left over the ratio
# ==============================================================================

# The flow's antenna repair legalizes each diode up to 500 sites from its
# gate. At the SRAM pin edges, where pin buffers, bypass cells and select
# gates fill the rows, the diode then joins the net beyond the gate's own
# Metal3 run, and the gate keeps its ratio. In the routed database of run
# signoff-8 one BIST address net read 590 on Metal3 at an SRAM pin buffer
# after five rounds of repair. Here each gate still over the ratio gets a
# diode placed beside it by the legalizer alone, only that net is routed
# again, and the check is repeated.
set ::antenna_rounds 3
set ::antenna_dir    [file join $::env(RESULTS_DIR) antenna_eco]
file mkdir $::antenna_dir

# Pins over the ratio, as {net inst/pin}, from the checker's report
proc antenna_pins {report} {
  check_antennas -report_file $report
  set pins {}
  set net  ""
  set pin  ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line - net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line - pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend pins [list $net $pin]
      set pin ""
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set block       [ord::get_db_block]
set diode       [[ord::get_db] findMaster sg13g2_antennanp]
set dbu         [$block getDbUnitsPerMicron]
set diode_count 0
for {set round 1} {$round <= $::antenna_rounds} {incr round} {
  set pins [antenna_pins [file join $::antenna_dir round$round.rpt]]
  if {[llength $pins] == 0} {
    break
  }
  utl::info FLW 117 "antenna round $round: [llength $pins] gate pins over the ratio"

  # Diodes beside the gates
  set others {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend others $inst
    }
  }
  global_route -start_incremental
  set added {}
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net   [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    lassign [$iterm getAvgXY] - x y
    set cell [odb::dbInst_create $block $diode antenna_eco_[incr diode_count]]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend added [list $cell $iterm $net]
  }
  detailed_placement
  foreach inst $others {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach entry $added {
    lassign $entry cell iterm net
    lassign [$iterm getAvgXY] - gate_x gate_y
    lassign [[$cell findITerm A] getAvgXY] - diode_x diode_y
    utl::info FLW 118 [format "%s beside %s, %.1f um away" [$cell getName] \
                         [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
                         [expr {(abs($gate_x - $diode_x) + abs($gate_y - $diode_y)) / double($dbu)}]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Routing of the changed nets
  if {[info exists ::all_args]} {
    detailed_route {*}$::all_args
  } else {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  }
  if {![design_is_routed]} {
    utl::error FLW 119 "nets left unrouted after antenna round $round"
  }
}

set left [antenna_pins [file join $::antenna_dir final.rpt]]
if {[llength $left] > 0} {
  utl::warn FLW 120 "[llength $left] gate pins still over the antenna ratio after $diode_count diodes"
} else {
  utl::info FLW 121 "no gate pin over the antenna ratio, $diode_count diodes added"
}
