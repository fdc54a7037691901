# ==============================================================================
# views.tcl   Hand-off views of the final database
# ==============================================================================

set script_file [file normalize [info script]]
set project_dir [file dirname [file dirname $script_file]]
set design      $::env(DESIGN_NAME)
set views_dir   $::env(VIEWS_DIR)
set logs_dir    $::env(VIEWS_LOGS)

proc view {suffix} {
  return [file join $::views_dir $::design$suffix]
}

# ==============================================================================
# Constraints of one mode
# ==============================================================================

# The mode file is read as sign-off reads it, after the clock tree, and
# written back flat: one file with plain SDC commands, no sourced neighbour
# and no flow variable.
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(VIEWS_ODB)

  set ::clock_tree_built 1
  source [file join $project_dir constraints $mode.sdc]
  write_sdc -no_timestamp -digits 6 [view _$mode.sdc.tmp]

  set input [open [view _$mode.sdc.tmp]]
  set body [read $input]
  close $input
  set output [open [view _$mode.sdc] w]
  puts $output "# $design, mode $mode, written by flow/views.tcl from constraints/$mode.sdc"
  puts $output "# on the final database with the clock tree built. The reasons for the"
  puts $output "# exceptions are given in constraints/."
  puts -nonewline $output $body
  close $output
  file delete [view _$mode.sdc.tmp]
  exit 0
}

# ==============================================================================
# Timing model of one corner
# ==============================================================================

# Exactly one corner is loaded: with several, every model gets the slow
# corner's clock-to-output arcs. A driving cell on a clock port would count
# into every arc, so a functional SDC that sets one stops the model.
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  set role   [string toupper [lindex [split $corner _] 0]]
  foreach library $::env(${role}_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(VIEWS_ODB)
  read_spef [view _$corner.spef]
  read_sdc [view _func.sdc]

  set input [open [view _func.sdc]]
  set constraints [string map [list "\\\n" " "] [read $input]]
  close $input
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      foreach line [split $constraints \n] {
        if {[string match "set_driving_cell *" $line] && [string first "{$port}" $line] >= 0} {
          puts "VIEWS FAIL: the functional SDC sets a driving cell on the clock port $port"
          exit 1
        }
      }
    }
  }

  write_timing_model -library_name ${design}_$corner -cell_name $design [view _$corner.lib]
  exit 0
}

# ==============================================================================
# Abstract and netlists
# ==============================================================================

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

write_abstract_lef [view .lef]

# Every port must have its pin on the bond pad of its pad cell, which is
# where the abstract takes its pin shapes from.
set bond_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    set box [$inst getBBox]
    lappend bond_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $bond_boxes} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  if {$shapes == 0} {
    lappend misplaced [$bterm getName]
  }
}
if {[llength $misplaced] > 0} {
  puts "VIEWS FAIL: pins off the bond pads: [lsort -unique $misplaced]"
  exit 1
}
puts "[llength [$block getBTerms]] ports, [llength $bond_boxes] bond pads, every pin on a bond pad"

# Fillers, I/O fillers and bond pads have no Liberty view and stay out of
# the netlists. Antenna diodes stay in, since the SPEF loads nets with them.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {COVER CORE_SPACER CORE_WELLTAP PAD_SPACER} ||
        [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [view .v]
write_verilog -include_pwr_gnd -remove_cells $physical [view .pg.v]

# ==============================================================================
# Sessions of their own
# ==============================================================================

# Jobs run in batches, and a batch fails if any of its sessions does.
proc run_sessions {jobs sessions} {
  for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
    set script "pids=\n"
    foreach {variable value log} [concat {*}[lrange $sessions $first [expr {$first + $jobs - 1}]]] {
      append script "env $variable=$value $::env(OPENROAD_EXE) -exit -no_splash -no_init -threads 1\
        $::script_file > $log 2>&1 &\npids=\"\$pids \$!\"\n"
    }
    append script "status=0\nfor pid in \$pids; do wait \$pid || status=1; done\nexit \$status\n"
    if {[catch {exec sh -c $script} message]} {
      puts "VIEWS FAIL: a session failed ($message), see the logs in $::logs_dir"
      exit 1
    }
  }
}

set jobs $::env(VIEWS_JOBS)

set sessions {}
foreach mode $::env(VIEWS_MODES) {
  lappend sessions [list VIEWS_MODE $mode [file join $logs_dir $mode.log]]
}
run_sessions $jobs $sessions

# The timing models read the functional hand-off SDC.
set sessions {}
foreach corner $::env(VIEWS_CORNERS) {
  lappend sessions [list VIEWS_CORNER $corner [file join $logs_dir $corner.log]]
}
run_sessions $jobs $sessions

puts "VIEWS written to $views_dir"
exit 0
