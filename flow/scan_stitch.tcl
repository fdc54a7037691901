# ==============================================================================
# scan_stitch.tcl   Four scan chains stitched by placement
# ==============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL"} {
      return [$pad_pin getNet]
    }
  }
  utl::error FLW 20 "no $pin net at the pad of $port"
}

# ------------------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------------------

# The RTL names every sync_cell and reset_sync instance, and the flip-flops
# inside keep that name in their path. None of them may end a chain.
set synchronizers {}
foreach file $::env(SCAN_RTL_FILES) {
  set source [open $file]
  foreach {- name} [regexp -all -inline \
      {\m(?:sync_cell|reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} [read $source]] {
    lappend synchronizers $name
  }
  close $source
}

proc is_synchronizer {inst synchronizers} {
  foreach level [split [$inst getName] ./] {
    if {$level in $synchronizers} {
      return 1
    }
  }

  # A stage whose output only feeds another flip-flop's D, outside a wrapper
  set loads [lsearch -all -inline -not [[[$inst findITerm Q] getNet] getITerms] \
               [$inst findITerm Q]]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# The root of a flip-flop's clock is the first driver that is not a clock
# gate: the clk pad, or the clock_mux in front of the SPI logic.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set gate_clock [$driver findITerm CLK]
    if {$gate_clock eq "NULL"} {
      return [$driver getName]
    }
    set net [$gate_clock getNet]
  }
  return ""
}

# Serpentine order: 30 um columns from west to east, up one column and down
# the next.
proc serpentine {flops core} {
  set column_width [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# ------------------------------------------------------------------------------
# Scan flip-flops in bands
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set main_root ""
foreach iterm [[pad_net $block clk p2c] getITerms] {
  if {[$iterm isOutputSignal]} {
    set main_root [[$iterm getInst] getName]
  }
}

set main_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  # Spare flip-flops never join a chain
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set data_pin [$inst findITerm SCD]
  if {$data_pin ne "NULL" && [$data_pin getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    set root [clock_root $inst]
    if {$root eq $main_root} {
      lappend main_flops [list $inst $x $y]
    } else {
      lappend other_root($root) [list $inst $x $y]
    }
  }
}
set count [llength $main_flops]
foreach root [array names other_root] {
  incr count [llength $other_root($root)]
}
if {$count < $chains} {
  utl::error FLW 21 "$count scan flip-flops for $chains chains"
}

# Chains take equal shares of the flip-flops sorted upward, chain 0 lowest,
# so that every chain runs from the ADC pads toward the DAC pads. Flip-flops
# on another clock root (the SPI logic behind its clock_mux) close the chain
# whose band they fall in as one group, so each such clock meets the clk
# flip-flops at one place only. They never open a chain, because the path
# from the adc_i pad is timed in functional mode too, against a 9 ns input
# delay.
set main_flops [lsort -integer -index 2 $main_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length($chain) [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set closing($chain) {}
}
foreach root [lsort [array names other_root]] {
  set mean_y 0
  foreach flop $other_root($root) {
    set mean_y [expr {$mean_y + [lindex $flop 2] / double([llength $other_root($root)])}]
  }
  set below 0
  foreach flop $main_flops {
    if {[lindex $flop 2] < $mean_y} {
      incr below
    }
  }
  set chain [expr {min($chains - 1, $chains * $below / max(1, [llength $main_flops]))}]
  lappend closing($chain) {*}[serpentine $other_root($root) $core]
  utl::info FLW 26 "[llength $other_root($root)] flip-flops clocked through $root close chain $chain"
}

set start 0
set chain_list {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set share [expr {$length($chain) - [llength $closing($chain)]}]
  set band  [lrange $main_flops $start [expr {$start + $share - 1}]]
  incr start $share
  set order [concat [serpentine $band $core] $closing($chain)]

  # Move the nearest plain flip-flop to the end if a synchronizer lands there
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![is_synchronizer [lindex $order $last] $synchronizers]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 22 "chain $chain holds only synchronizer stages"
  }
  set tail  [lindex $order $last]
  set order [concat [lreplace $order $last $last] [list $tail]]
  lappend chain_list $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Chain k shifts in from the adc_i[k] pad and out through the scan_mux in
# front of the dac_i[k] pad. The mux's scan input leaves its tie cell for the
# last flip-flop's output.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain  scan_in  scan_out  length, then the flip-flops from scan_in to scan_out"

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_list $chain]
  set previous [pad_net $block "adc_i\[$chain\]" p2c]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set mux_input NULL
  foreach iterm [[pad_net $block "dac_i\[$chain\]" c2p] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux_input [[$iterm getInst] findITerm A1]
    }
  }
  if {$mux_input eq "NULL"} {
    utl::error FLW 23 "dac_i\[$chain\] is not driven by a scan_mux"
  }
  set scan_out [$mux_input getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
        utl::error FLW 24 "scan_out net [$scan_out getName] is driven by [$tie getName]"
      }
      odb::dbInst_destroy $tie
    }
  }
  $mux_input connect $previous
  odb::dbNet_destroy $scan_out

  puts $report "chain $chain adc_i\[$chain\] dac_i\[$chain\] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 25 "chain $chain: [llength $order] flip-flops, ends on [[lindex $order end] getName]"
}
close $report
