# ==============================================================================
# eco.tcl   Timing ECO on the routed database
# ==============================================================================

# Runs in the detailed router's session, since the router cannot take up
# the routes of a database written and read back (DRT-1010 on its own pin
# patches). The routed wires are extracted with the kit's rules, and only if
# an endpoint misses does the ECO change anything. Setup: cells on failing
# paths are sized up, since a sized cell keeps its nets and their extracted
# parasitics, and a cell whose output slew shows that it drives a long net
# gets a buffer beside it (below). Pins are not swapped: a swap leaves the
# swapped nets without parasitics, and in the closing run of commit 0f5e6b1
# one swap that repair_timing valued at +0.126 ns lost 0.016 ns once routed
# and extracted. Hold: a delay buffer goes in front of each failing
# endpoint, timed with no wire on its new nets, which can only understate
# the delay that hold needs. The changed cells are legalized, their nets
# routed again and the design extracted again, for up to ECO_ROUNDS rounds.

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

# The kit's rules are nominal. Sign-off takes their capacitance times 1.12
# at the slow corner and 0.88 at the fast one, which in run signoff-3 put
# long ACS paths 0.6 ns behind this extraction at nominal, so each corner
# gets its own scaled copy. extract_parasitics drops the router's patches
# from the database it runs on (19,401 Min_Area markers in signoff-3), so it
# runs in a separate session on a written copy.
set ::eco_corners {slow 1.12 fast 0.88}

proc eco_extract {name} {
  set odb    [file join $::eco_dir $name.odb]
  set script [file join $::eco_dir extract.tcl]
  write_db $odb
  set handle [open $script w]
  puts $handle "read_db $odb"
  foreach {corner factor} $::eco_corners {
    puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $handle "adjust_rc -cc_factor $factor -gndc_factor $factor"
    puts $handle "write_spef [file join $::eco_dir ${name}_$corner.spef]"
  }
  close $handle
  exec openroad -exit -no_splash -no_init $script >& [file join $::eco_dir $name.log]
  foreach {corner factor} $::eco_corners {
    read_spef -corner $corner [file join $::eco_dir ${name}_$corner.spef]
  }
}

set_propagated_clock [all_clocks]
eco_extract routed

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
utl::info FLW 60 [format "routed, extracted: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# Hold margin: this extraction read sign-off's figures within a picosecond
# on the routed database of signoff-3.
set ::eco_hold_margin 0.03
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set ::eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set ::eco_rounds 3
if {[info exists ::env(ECO_ROUNDS)]} {
  set ::eco_rounds $::env(ECO_ROUNDS)
}

# Input pads: the core side of an input pad (p2c) is a weak driver that
# placement repair leaves alone, and in the closing run of commit 0f5e6b1
# test_mode's pad drove 0.48 pF across the die, 1.328 ns of slew against the
# I/O library's default limit of 1.2 ns. Each p2c pin over 90% of that limit
# gets a buffer beside the pad that takes over all its loads.
set ::eco_pad_slew [expr {0.9 * 1.2}]
proc eco_pad_pins {} {
  set over {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPad*"] \
                 -filter "direction == output"] {
    if {![string match */p2c [get_full_name $pin]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::eco_pad_slew} {
      utl::info FLW 65 [format "%s: %.3f ns of slew" [get_full_name $pin] $slew]
      lappend over [get_full_name $pin]
    }
  }
  return $over
}

proc eco_pad_buffers {pins round} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDefUnits]
  set inset [expr {5 * $dbu}]
  foreach name $pins {
    set iterm [$block findITerm $name]
    set box   [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    regsub -all {[^A-Za-z0-9_.]} [lindex [split $name /] 0] _ inst
    insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
      -buffer_cell sg13g2_buf_8 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco${round}_${inst}_buf
  }
}

# Long nets: a cell on a path that misses the setup margin whose output
# slew is over ::eco_wire_slew at the slow corner drives more routed wire
# than its size can, and sizing cannot help a cell with no larger size in
# the library (sg13g2_o21ai_1 into 1,130 um round TB, 3.34 ns of slew and
# -1.34 ns of setup, in the first routing of commit a885ac3). Each such
# output gets a buffer beside it that takes over all its loads, placed as
# the pads' buffers are. Pads (above), SRAM outputs and nets that the flow
# holds fixed are left alone.
set ::eco_wire_slew 1.0
if {[info exists ::env(ECO_WIRE_SLEW)]} {
  set ::eco_wire_slew $::env(ECO_WIRE_SLEW)
}
proc eco_weak_drivers {} {
  set over {}
  set paths [find_timing_paths -path_delay max -slack_max $::eco_margin \
               -group_path_count 200 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] != "output" || [get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      if {[lsearch -exact $over $name] >= 0} {
        continue
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match sg13g2_IOPad* $cell] || [string match RM_* $cell]} {
        continue
      }
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net == "NULL" || [$net isDoNotTouch]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $::eco_wire_slew} {
        utl::info FLW 66 [format "%s (%s): %.3f ns of slew on a path that misses the setup margin" \
                            $name $cell $slew]
        lappend over $name
      }
    }
  }
  return $over
}

set pad_pins [eco_pad_pins]
if {$setup_before >= $::eco_margin && $hold_before >= 0 && [llength $pad_pins] == 0} {
  utl::info FLW 61 "no ECO needed"
  return
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set setup_now $setup_before
set hold_now  $hold_before
for {set round 1} {$round <= $::eco_rounds} {incr round} {
  # The first round repairs up to the margin, later ones only what misses.
  set setup_floor [expr {$round == 1 ? $::eco_margin : 0.0}]
  if {$setup_now >= $setup_floor && $hold_now >= 0 && [llength $pad_pins] == 0} {
    break
  }

  # ----------------------------------------------------------------------------
  # Sizing and hold buffers
  # ----------------------------------------------------------------------------

  global_route -start_incremental
  eco_pad_buffers $pad_pins $round
  if {$setup_now < $::eco_margin} {
    eco_pad_buffers [eco_weak_drivers] $round
  }
  if {$setup_now < $::eco_margin} {
    repair_timing -setup -setup_margin $::eco_margin -sequence "sizeup" -verbose
  }
  if {$hold_now < $::eco_hold_margin} {
    repair_timing -hold -hold_margin $::eco_hold_margin -verbose
  }

  # Bypass taps onto the SRAM pin nets, routed below with the ECO's nets
  source [file join [file dirname [info script]] sram_bypass_taps.tcl]

  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  # ----------------------------------------------------------------------------
  # Routing of the changed nets
  # ----------------------------------------------------------------------------

  if {[info exists ::all_args]} {
    detailed_route {*}$::all_args
  } else {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  }
  if {![design_is_routed]} {
    utl::error FLW 62 "nets left unrouted after ECO round $round"
  }

  eco_extract eco$round
  set setup_now [sta::worst_slack -max]
  set hold_now  [sta::worst_slack -min]
  set pad_pins  [eco_pad_pins]
  utl::info FLW 63 [format "after ECO round %d: setup %.3f ns (was %.3f), hold %.3f ns (was %.3f)" \
                      $round $setup_now $setup_before $hold_now $hold_before]
}
if {$setup_now < 0 || $hold_now < 0 || [llength $pad_pins] > 0} {
  utl::warn FLW 64 [format "the ECO ends with setup %.3f ns, hold %.3f ns and %d pad pins over %.2f ns of slew" \
                      $setup_now $hold_now [llength $pad_pins] $::eco_pad_slew]
}
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
