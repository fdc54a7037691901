# ==============================================================================
# clock_taps.tcl   Clock gates at the leaves, taps on the flip-flop tree
# ==============================================================================

# The tree builder hangs the SRAM clock pins, the clock gates and the SPI
# clock mux on a separate shallow tree, which reaches them over a nanosecond
# before the flip-flops, and builds a tree about 0.8 ns deep below each gate.
# Both break the skew limit, which counts the gates' clock pins, so each gate
# is copied down to the leaves of its own tree and every such root is moved
# onto the flip-flop tree here. Arrivals are the slow corner's, on placement
# parasitics, with the mode SDC read for a built tree. They read about 0.16
# ns late at every sink, because the estimate gives the net from the clock
# pad to the root buffer signal wires. The aims are relative, so this cancels.

set block       [ord::get_db_block]
set tap_master  [[ord::get_db] findMaster sg13g2_buf_8]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

# The SRAM taps aim at the flip-flops' mean. In run signoff-2 they were aimed
# 0.2 ns early, on clock wire figures that put the long taps up to 0.1 ns
# late, and TB's pin arrived 0.705 ns before the latest flip-flop. With the
# wire figures of layer_rc.tcl the SRAM pins of signoff-2 and route-3 were
# estimated within 0.08 ns of their extracted arrivals.
set sram_advance 0.0

proc arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc iterm_arrival {iterm} {
  return [arrival [$iterm getInst] [[$iterm getMTerm] getName]]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [llength $values])}]
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach name {X Y} {
    set output [$inst findITerm $name]
    if {$output ne "NULL"} {
      return [$output getNet]
    }
  }
  return NULL
}

# Clock pins below a net, through tree buffers and inverters. The tree
# builder's dummy loads have no output net and count as nothing. Cells named
# in ::tap_roots stop the search and count as sinks.
set ::tap_roots {}
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [$inst getName] ni $::tap_roots} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend sinks {*}[sinks_below $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Places below a net where a gate copy can go: {buffer B} for a leaf buffer
# that drives only sinks, where the copy goes in front of B, and {net N} for
# a tree net that drives sinks beside further buffers, where the copy takes
# over those sinks.
proc gate_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_tree_cell $inst]} {
      continue
    }
    set output [output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    set sinks 0
    set buffers 0
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} {
        continue
      } elseif {![is_tree_cell [$load getInst]]} {
        incr sinks
      } elseif {[output_net [$load getInst]] ne "NULL"} {
        incr buffers
      }
    }
    if {$sinks > 0 && $buffers == 0} {
      lappend places [list buffer $inst]
    } else {
      if {$sinks > 0} {
        lappend places [list net $output]
      }
      lappend places {*}[gate_places $output]
    }
  }
  return $places
}

set pad_net NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set output [[$iterm getInst] findITerm p2c]
  if {$output ne "NULL"} {
    set pad_net [$output getNet]
  }
}
if {$pad_net eq "NULL"} {
  utl::error FLW 40 "clk pad drives no net"
}

# ------------------------------------------------------------------------------
# Clock gates at the leaves
# ------------------------------------------------------------------------------

# Each copy goes in front of a leaf buffer and drives only that buffer, so
# its weak output sees one small load and the leaf keeps its slew. Sinks that
# hang on a higher tree net beside further buffers get a copy of their own.
set gate_groups {}
set copies 0
foreach iterm [sinks_below $pad_net] {
  set gate [$iterm getInst]
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set direct 0
  foreach load [$gated_net getITerms] {
    if {![$load isOutputSignal] && ![is_tree_cell [$load getInst]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    utl::warn FLW 44 "[$gate getName] drives $direct sinks directly and stays at the root"
    continue
  }

  set root [odb::dbInst_create $block $tap_master clkgate_root_[llength $gate_groups]]
  set clock_net [[$gate findITerm CLK] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm GCLK] disconnect
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $gated_net
  lassign [$gate getLocation] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED

  # The gate from the RTL serves the first leaf, copies the others
  set enable_net [[$gate findITerm GATE] getNet]
  set scan_net   [[$gate findITerm SCE] getNet]
  set gates {}
  foreach place [gate_places $gated_net] {
    lassign $place kind object
    if {[llength $gates] == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_[llength $gates]]
      [$copy findITerm GATE] connect $enable_net
      [$copy findITerm SCE] connect $scan_net
      incr copies
    }
    set gated_leaf [odb::dbNet_create $block clknet_gated_[llength $gates]_[$root getName]]
    $gated_leaf setSigType CLOCK
    if {$kind eq "buffer"} {
      set leaf_input [$object findITerm A]
      set input_net  [$leaf_input getNet]
      $leaf_input disconnect
      $leaf_input connect $gated_leaf
      lassign [$object getLocation] x y
    } else {
      set input_net $object
      foreach load [$object getITerms] {
        if {![$load isOutputSignal] && ![is_tree_cell [$load getInst]]} {
          $load disconnect
          $load connect $gated_leaf
          lassign [$load getAvgXY] - x y
        }
      }
    }
    [$copy findITerm CLK] connect $input_net
    [$copy findITerm GCLK] connect $gated_leaf
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gates $copy
  }
  lappend ::tap_roots [$root getName]
  lappend gate_groups [list $root $gates]
}
utl::info FLW 45 "[llength $gate_groups] clock gates moved to [expr {$copies + [llength $gate_groups]}] leaves"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set flop_arrivals {}
set sram_pins {}
set mux_pins {}
foreach iterm [sinks_below $pad_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_pins [$inst getName] $iterm
  } elseif {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    lappend mux_pins $iterm
  } elseif {[$inst getName] ni $::tap_roots && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend flop_arrivals [iterm_arrival $iterm]
  }
}
set flop_mean [mean $flop_arrivals]
set flop_arrivals [lsort -real $flop_arrivals]
set flop_centre [expr {([lindex $flop_arrivals 0] + [lindex $flop_arrivals end]) / 2}]
utl::info FLW 41 [format "%d flip-flops on the clk tree, arrivals %.3f to %.3f ns, mean %.3f ns" \
                    [llength $flop_arrivals] [lindex $flop_arrivals 0] [lindex $flop_arrivals end] \
                    $flop_mean]

# Each group: its name, the pins that move, and the arrival wanted at them,
# which is the target less the delay from those pins to what is measured.
#   gated tree root     the span from its earliest gate to its latest
#                       flip-flop centred on the span of the other flip-flops
#   SRAM clock pins     the flip-flops' mean less sram_advance
#   clock mux clk1      the mean less the delay from the mux to the SPI
#                       flip-flops, which are clocked through it in shift
set groups {}
foreach group $gate_groups {
  lassign $group root gates
  set gate_arrivals [lmap gate $gates {arrival $gate CLK}]
  set gated_arrivals {}
  foreach gate $gates {
    foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
      lappend gated_arrivals [iterm_arrival $iterm]
    }
  }
  set measured [expr {([tcl::mathfunc::min {*}$gate_arrivals] + [tcl::mathfunc::max {*}$gated_arrivals]) / 2}]
  set pin [$root findITerm A]
  lappend groups [list [$root getName] [list $pin] \
                    [expr {$flop_centre - ($measured - [iterm_arrival $pin])}]]
}

dict for {name pins} $sram_pins {
  lappend groups [list $name $pins [expr {$flop_mean - $sram_advance}]]
}

# In functional mode the SPI clock reaches the same flip-flops through the
# mux's other input, which gives the delay through the mux and its tree.
foreach pin $mux_pins {
  set mux [$pin getInst]
  set spi_arrivals [lmap iterm [sinks_below [[$mux findITerm X] getNet]] {iterm_arrival $iterm}]
  set delay [expr {[mean $spi_arrivals] - [arrival $mux A0]}]
  lappend groups [list [$mux getName] [list $pin] [expr {$flop_mean - $delay}]]
}

# ------------------------------------------------------------------------------
# Separate tree removed
# ------------------------------------------------------------------------------

foreach group $groups {
  foreach iterm [lindex $group 1] {
    $iterm disconnect
  }
}

# Tree cells whose outputs no longer reach a sink go, with the dummy loads
# on their nets.
proc prune {net} {
  set live 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} {
      set live 1
    } elseif {[output_net $inst] ne "NULL" && [prune [output_net $inst]]} {
      set live 1
    }
  }
  if {!$live} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set output [output_net $inst]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
          odb::dbNet_destroy $output
        }
      }
    }
  }
  return $live
}

set removed [llength [$block getInsts]]
foreach iterm [$pad_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [is_tree_cell $inst]} {
    set output [output_net $inst]
    if {$output ne "NULL" && ![prune $output]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
utl::info FLW 42 "$removed cells of the separate tree removed"

# ------------------------------------------------------------------------------
# Tap buffers
# ------------------------------------------------------------------------------

# Nodes of the flip-flop tree, with their output arrival and place
set nodes    {}
set frontier {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
    lappend frontier [$iterm getInst]
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set output [output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] node_x node_y
    lappend nodes [list $output [arrival $inst X] $node_x $node_y]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_tree_cell $load] && [$load findITerm X] ne "NULL"} {
        lappend next $load
      }
    }
  }
  set frontier $next
}

# Each tap is a pair of buffers, one beside its node, so that the long wire
# loads the tap and not the flip-flop tree, and one beside the pins, so that
# they see a sharp edge. The arrival is estimated as the node's plus a fixed
# part and 0.2 ns/mm of wire. The fixed part of each tap is then corrected
# from the timed result.
set ::tap_wire_delay 0.0002
proc best_node {nodes target x y offset} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_error 1e9
  foreach node $nodes {
    lassign $node net node_arrival node_x node_y
    set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu)}]
    set error [expr {abs($node_arrival + $offset + $::tap_wire_delay * $distance - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $node
    }
  }
  return $best
}

proc connect_tap {buffer node} {
  lassign $node net - x y
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set index 0
foreach group $groups {
  lassign $group name pins target
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set buffer [odb::dbInst_create $block $tap_master clktap_$index]
  set wire   [odb::dbNet_create $block clknet_tap_$index]
  set ending [odb::dbInst_create $block $tap_master clktap_end_$index]
  set output [odb::dbNet_create $block clknet_tap_end_$index]
  $wire setSigType CLOCK
  $output setSigType CLOCK
  [$buffer findITerm X] connect $wire
  [$ending findITerm A] connect $wire
  [$ending findITerm X] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  $ending setLocation $x $y
  $ending setPlacementStatus PLACED
  connect_tap $buffer [best_node $nodes $target $x $y 0.20]
  set tap($name) [list $buffer 0.20 $x $y]
  incr index
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  foreach group $groups {
    lassign $group name pins target
    lassign $tap($name) buffer offset x y
    set error [expr {[iterm_arrival [lindex $pins 0]] - $target}]
    if {abs($error) > 0.03} {
      set offset [expr {$offset + $error}]
      connect_tap $buffer [best_node $nodes $target $x $y $offset]
      set tap($name) [list $buffer $offset $x $y]
    }
  }
}

estimate_parasitics -placement
foreach group $groups {
  lassign $group name pins target
  set buffer [lindex $tap($name) 0]
  utl::info FLW 43 [format "%-48s target %.3f ns, arrival %.3f ns, from %s" $name $target \
    [iterm_arrival [lindex $pins 0]] [[[$buffer findITerm A] getNet] getName]]
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# Sign-off holds clock pins to 150 ps of slew at the typical corner. Where a
# long wire sets the slew it hardly changes with the corner, so the limit is
# applied at the slow corner. A leaf buffer whose sinks see more moves to
# their centre and becomes an sg13g2_buf_16. Sinks that share a net with
# further buffers, or hang on a gate or tap, get a buffer of their own.
set slew_limit    0.15
set strong_master [[ord::get_db] findMaster sg13g2_buf_16]

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}

set strengthened {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [worst_sink_slew $net] <= $slew_limit} {
    continue
  }
  set driver NULL
  set sinks  {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    } elseif {[output_net [$iterm getInst]] ne "NULL"} {
      incr others
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x / [llength $sinks]}]
    set y [expr {$y + $pin_y / [llength $sinks]}]
  }

  if {[is_tree_cell $driver] && $others == 0} {
    $driver swapMaster $strong_master
    $driver setLocation $x $y
    lappend strengthened $net
  } else {
    set buffer [odb::dbInst_create $block $tap_master clkslew_[llength $strengthened]]
    set output [odb::dbNet_create $block clknet_slew_[llength $strengthened]]
    $output setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend strengthened $output
  }
}

estimate_parasitics -placement
set still_slow 0
foreach net $strengthened {
  if {[worst_sink_slew $net] > $slew_limit} {
    incr still_slow
    utl::warn FLW 46 [format "%s still reaches its sinks with %.3f ns of slew" [$net getName] \
                        [worst_sink_slew $net]]
  }
}
utl::info FLW 47 "[llength $strengthened] clock nets strengthened, $still_slow still over $slew_limit ns"

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The library's fanout limit of 8 holds on clock nets too, and the tree
# builder's first buffer below a gate or the SPI clock mux drove 16 in
# route-1. Such a buffer gets twins on its own input net, and the loads are
# shared out in strips along the longer side of their spread, eight at most
# to a buffer. A twin drives the same kind of load as the buffer it copies,
# so the arrival below it changes little. Repeated until no net is over,
# since a twin adds a load to the net above.
set fanout_limit 8

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set twins 0
for {set pass 0} {$pass < 4} {incr pass} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [clock_loads $net]] <= $fanout_limit} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [is_tree_cell $driver]} {
      lappend over $net $driver
    } else {
      utl::warn FLW 48 "clock net [$net getName] drives [llength [clock_loads $net]] pins from a cell that is not a tree buffer"
    }
  }
  if {[llength $over] == 0} {
    break
  }
  foreach {net driver} $over {
    set loads [clock_loads $net]
    set places {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      lappend places [list $iterm $x $y]
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set places [lsort -real -index $index $places]
    set groups [expr {int(ceil([llength $places] / double($fanout_limit)))}]
    set size   [expr {int(ceil([llength $places] / double($groups)))}]
    set input_net [[$driver findITerm A] getNet]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $places [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {round([mean [lmap place $members {lindex $place 1}]])}]
      set y [expr {round([mean [lmap place $members {lindex $place 2}]])}]
      if {$group == 0} {
        $driver setLocation $x $y
        continue
      }
      set twin   [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin$group]
      set output [odb::dbNet_create $block [$net getName]_twin$group]
      $output setSigType CLOCK
      [$twin findITerm A] connect $input_net
      [$twin findITerm X] connect $output
      foreach place $members {
        set iterm [lindex $place 0]
        $iterm disconnect
        $iterm connect $output
      }
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      incr twins
    }
  }
}
set still_over 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [clock_loads $net]] > $fanout_limit} {
    incr still_over
    utl::warn FLW 49 "clock net [$net getName] still drives [llength [clock_loads $net]] pins"
  }
}
utl::info FLW 50 "$twins clock buffer twins added, $still_over clock nets still over $fanout_limit loads"

# ------------------------------------------------------------------------------
# Gate copies beside their leaves
# ------------------------------------------------------------------------------

# The slew and fanout steps move leaf buffers to their sinks, and a gate copy
# left behind drives the long wire with its weak output: in run signoff-1
# four copies drove 690 to 870 um of wire, one of them across an SRAM, and
# the latest flip-flop came 0.75 ns late through it. Each copy goes to the
# centre of the tree cells it drives.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [$gated_net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {![is_tree_cell [$load getInst]]} {
      set xs {}
      break
    }
    lassign [$load getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  incr moved
}
utl::info FLW 51 "$moved clock gate copies placed beside their leaves"
