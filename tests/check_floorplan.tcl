# ==============================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ==============================================================================

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

foreach variable {CHECK_ODB CHECK_CHAINS CHECK_CONFIG} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL $variable does not name a file"
    puts "CHECK FAIL"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set config [open $::env(CHECK_CONFIG)]
set config_text [read $config]
close $config

proc config_value {name} {
  global config_text
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)\$" $config_text - value]} {
    return ""
  }
  return [string trim $value]
}

# ==============================================================================
# Utilization
# ==============================================================================

set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set macros     {}
set spares     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares $inst
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set logic_utilization [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set density [expr {100.0 * $cell_area / $row_area}]

puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts [format "spare cells %d, %.0f um2, counted in the cells above" [llength $spares] $spare_area]
puts [format "utilization %.1f%% (target 52%% from the RTL freeze), cells over free rows %.1f%%" \
        $utilization $density]
puts [format "utilization without the spare cells %.2f%%, with them %.2f%%" $logic_utilization $utilization]
# The outline of the RTL freeze gives 52% on the frozen netlist; a point
# either way allows for the repair buffers of a new placement.
if {$utilization < 51.0 || $utilization > 53.0} {
  fail [format "utilization %.1f%% outside 51%% to 53%%" $utilization]
} else {
  pass "utilization within 51% to 53%"
}

# ==============================================================================
# SRAM placement
# ==============================================================================

# Planned origins in core coordinates (um); snapping may move each by less
# than one site across and one row upward.
set macro_plan {
  u_acq1    120.00   460.00  MX
  u_acq0    120.00  1200.00  R0
  u_tb      660.00  1300.00  R0
  u_rxfb0     0.00  1663.54  R0
  u_rxfb1  1136.16  1663.54  R0
  u_txfb0   650.40     0.00  MX
  u_txfb1  1127.04     0.00  MX
}
set minimum_channel 60.0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_size  [config_value MACRO_HALO]

if {[llength $macros] != [expr {[llength $macro_plan] / 4}]} {
  fail "[llength $macros] macros, [expr {[llength $macro_plan] / 4}] planned"
}

foreach {name x y orientation} $macro_plan {
  set inst NULL
  foreach macro $macros {
    if {[regexp "(^|\[./\])${name}\[./\]u_macro\$" [$macro getName]]} {
      set inst $macro
    }
  }
  if {$inst eq "NULL"} {
    fail "$name/u_macro not found"
    continue
  }
  set box [$inst getBBox]
  set dx  [expr {[$box xMin] - [$core xMin]}]
  set dy  [expr {[$box yMin] - [$core yMin]}]
  set where [format "%s at (%.2f, %.2f) %s" $name [um $dx] [um $dy] [$inst getOrient]]

  if {[$inst getOrient] ne $orientation} {
    fail "$where, planned $orientation"
  } elseif {abs([um $dx] - $x) >= [um $site_width] || abs([um $dy] - $y) >= [um $row_height]} {
    fail "$where, planned ($x, $y)"
  } elseif {$dx % $site_width != 0 || $dy % $row_height != 0} {
    fail "$where is off the placement grid"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$where reaches outside the core"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$where is [$inst getPlacementStatus], not fixed"
  } else {
    pass $where
  }

  # Halo
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $halo_size || [um [$halo yMin]] < $halo_size ||
      [um [$halo xMax]] < $halo_size || [um [$halo yMax]] < $halo_size} {
    fail "$name has no halo of $halo_size um"
  } else {
    set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    set intruders 0
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $keepout]} {
        incr intruders
      }
    }
    foreach other [$block getInsts] {
      if {[[$other getMaster] isCore] && [$other isPlaced] && [overlaps [$other getBBox] $keepout]} {
        incr intruders
      }
    }
    if {$intruders > 0} {
      fail "$intruders rows or cells inside the halo of $name"
    } else {
      pass "$name halo of $halo_size um is clear"
    }
  }
}

# Channels between macros that face each other
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set pair "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    if {$gap_x < 0 && $gap_y < 0} {
      fail "$pair overlap"
    } elseif {max([um $gap_x], [um $gap_y]) < $minimum_channel - 0.001} {
      fail [format "%s leave a channel of %.2f um" $pair [um [expr {max($gap_x, $gap_y)}]]]
    }
  }
}

# ==============================================================================
# SRAM pin reach
# ==============================================================================

# The first cell behind every SRAM signal pin stands at the pin: the nearest
# load of an output and the driver of an input lie within pin_reach, the
# halo and two rows of buffers. Pins tied to a constant are left out.
set pin_reach [expr {[config_value MACRO_HALO] + 40.0}]
foreach macro $macros {
  set far {}
  set pins 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    set output  [$iterm isOutputSignal]
    set nearest ""
    set tied 0
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[string match sg13g2_tie* [$master getName]]} {
        set tied 1
      }
      if {$other eq $iterm || [$master isBlock] || (!$output && ![$other isOutputSignal])} {
        continue
      }
      lassign [$other getAvgXY] - x y
      set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$tied} {
      continue
    }
    incr pins
    if {$nearest eq "" || $nearest > $pin_reach} {
      lappend far [format "%s %s" [[$iterm getMTerm] getName] [expr {$nearest eq "" ? "none" : [format "%.0f um" $nearest]}]]
    }
  }
  if {[llength $far] > 0} {
    fail "[$macro getName]: [llength $far] of $pins signal pins without a cell within $pin_reach um ([join [lrange $far 0 3] {, }])"
  } else {
    pass "[$macro getName]: all $pins signal pins have a cell within $pin_reach um"
  }
}

# ==============================================================================
# Pad ring
# ==============================================================================

set pad_order {
  west {
    adc_q[0] adc_q[1] adc_q[2] adc_q[3] adc_q[4] adc_q[5] adc_q[6] adc_q[7] adc_q[8] adc_q[9]
    VSS clk adc_strobe VDD
    adc_i[0] adc_i[1] adc_i[2] adc_i[3] adc_i[4] adc_i[5] adc_i[6] adc_i[7] adc_i[8] adc_i[9]
  }
  east {
    IOVSS
    dac_q[0] dac_q[1] dac_q[2] dac_q[3] dac_q[4] dac_q[5] dac_q[6] dac_q[7] dac_q[8] dac_q[9]
    VSS VDD
    dac_i[0] dac_i[1] dac_i[2] dac_i[3] dac_i[4] dac_i[5] dac_i[6] dac_i[7] dac_i[8] dac_i[9]
    IOVDD
  }
  north {
    IOVDD VDD VSS status_lock status_irq rst_n VDD VSS
    spi_sclk spi_cs_n spi_mosi spi_miso IOVSS IOVDD
  }
  south {
    IOVDD VDD VSS epoch_in epoch_out test_mode scan_en VDD VSS IOVSS IOVSS
  }
}
set supply_type {
  sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
}

foreach edge {west east north south} {
  set found($edge) {}
}
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_Filler* $master]} {
    lappend fillers [$inst getBBox]
  }
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set distance [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]

  if {[dict exists $supply_type $master]} {
    set label [dict get $supply_type $master]
  } else {
    set label ""
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
      foreach bterm [[$pad_pin getNet] getBTerms] {
        set label [$bterm getName]
      }
    }
  }
  if {$edge eq "west" || $edge eq "east"} {
    set position [$box yMin]
  } else {
    set position [$box xMin]
  }
  lappend found($edge) [list $label $position $inst]
}

set pad_count 0
foreach {edge expected} $pad_order {
  set sorted [lsort -integer -index 1 $found($edge)]
  set labels {}
  foreach pad $sorted {
    lappend labels [lindex $pad 0]
  }
  incr pad_count [llength $sorted]
  if {[join $labels] ne [join [concat {*}$expected]]} {
    fail "$edge pads in order $labels"
  } else {
    pass "$edge edge holds its [llength $labels] pads in order"
  }

  # A filler must abut each side of every supply pad
  foreach pad $sorted {
    lassign $pad label - inst
    if {$label ni {VDD VSS IOVDD IOVSS}} {
      continue
    }
    set box [$inst getBBox]
    set sides 0
    foreach filler $fillers {
      if {$edge eq "west" || $edge eq "east"} {
        if {[$filler xMin] == [$box xMin] &&
            ([$filler yMax] == [$box yMin] || [$filler yMin] == [$box yMax])} {
          incr sides
        }
      } elseif {[$filler yMin] == [$box yMin] &&
                ([$filler xMax] == [$box xMin] || [$filler xMin] == [$box xMax])} {
        incr sides
      }
    }
    if {$sides < 2} {
      fail "$label pad [$inst getName] has a filler on $sides sides"
    }
  }
}
if {$pad_count != 73} {
  fail "$pad_count pads, 73 planned"
} else {
  pass "73 pads"
}

# ==============================================================================
# Routing layers
# ==============================================================================

set top_layer [config_value MAX_ROUTING_LAYER]
set metal5    [[[$block getTech] findLayer Metal5] getRoutingLevel]
if {$top_layer ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is '$top_layer', not Metal5"
} elseif {[$block getMaxRoutingLayer] != $metal5} {
  fail "database routes up to level [$block getMaxRoutingLayer], Metal5 is $metal5"
} else {
  pass "signals routed up to Metal5"
}

# ==============================================================================
# Scan chains
# ==============================================================================

proc pad_net {port pin} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL"} {
      return [$pad_pin getNet]
    }
  }
  return NULL
}

# Loads of a net, looking through the buffers that repair added
proc loads_through_buffers {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Synchronizer wrappers by instance name, from the RTL in design.json
set synchronizers {}
set project_dir [file dirname [file dirname $::env(CHECK_CONFIG)]]
set design_file [file join $project_dir design.json]
if {![file exists $design_file]} {
  fail "no design.json at $project_dir"
} else {
  set design [open $design_file]
  regexp {"files"\s*:\s*\[([^\]]*)\]} [read $design] - file_list
  close $design
  foreach {- file} [regexp -all -inline {"([^"]+)"} $file_list] {
    set source [open [file join $project_dir $file]]
    foreach {- name} [regexp -all -inline \
        {\m(?:sync_cell|reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} [read $source]] {
      lappend synchronizers $name
    }
    close $source
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}

set chain_file [open $::env(CHECK_CHAINS)]
set listed {}
set chain -1
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+)} $line - chain]} {
    set listed_chain($chain) {}
  } elseif {[regexp {^\s+(\S+)} $line - name] && $chain >= 0} {
    lappend listed_chain($chain) $name
  }
}
close $chain_file

# Root of a flip-flop's clock, through clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
      return [expr {$driver eq "NULL" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

set clk_root ""
foreach iterm [[pad_net clk p2c] getITerms] {
  if {[$iterm isOutputSignal]} {
    set clk_root [[$iterm getInst] getName]
  }
}
set roots {}
set crossings 0

set scan_enable [pad_net scan_en p2c]
set lengths {}
set stitched {}
set chains [config_value SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [pad_net "adc_i\[$chain\]" p2c]
  set order {}
  set tail_ok 0
  while {1} {
    set next {}
    set reaches_mux 0
    foreach load [loads_through_buffers $net] {
      set pin [[$load getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend next [$load getInst]
      } elseif {$pin eq "A1" && [$load getInst] ne "NULL"} {
        set mux_out [[$load getInst] findITerm X]
        if {$mux_out ne "NULL"} {
          foreach pad_pin [loads_through_buffers [$mux_out getNet]] {
            if {[[$pad_pin getMTerm] getName] eq "c2p" &&
                [$pad_pin getNet] eq [pad_net "dac_i\[$chain\]" c2p]} {
              set reaches_mux 1
            }
          }
        }
      }
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks after [llength $order] flip-flops"
      break
    }
    if {[llength $next] == 0} {
      set tail_ok $reaches_mux
      break
    }
    set inst [lindex $next 0]
    if {[$inst getName] in $order} {
      fail "chain $chain loops at [$inst getName]"
      break
    }
    lappend order [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths [llength $order]
  lappend stitched {*}$order

  if {!$tail_ok} {
    fail "chain $chain does not end on the scan_mux of dac_i\[$chain\]"
  }
  if {![info exists listed_chain($chain)] || $listed_chain($chain) ne $order} {
    fail "chain $chain differs from its list in $::env(CHECK_CHAINS)"
  }
  set previous_root ""
  foreach name $order {
    set root [clock_root [$block findInst $name]]
    if {$root ni $roots} {
      lappend roots $root
    }
    if {$previous_root eq "" && $root ne $clk_root} {
      fail "chain $chain opens on $name, clocked through $root"
    } elseif {$previous_root ne "" && $root ne $previous_root} {
      incr crossings
    }
    set previous_root $root
  }

  if {[llength $order] > 0} {
    set tail [lindex $order end]
    foreach level [split $tail ./] {
      if {$level in $synchronizers} {
        fail "chain $chain ends on synchronizer stage $tail"
      }
    }
  }
  puts "chain $chain: [llength $order] flip-flops, adc_i\[$chain\] to dac_i\[$chain\]"
}

if {[llength $lengths] != 4 || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths are not four balanced within one flip-flop"
} else {
  pass "four chains of $lengths flip-flops"
}
# Each clock root other than the clk pad forms one group on one chain
if {$crossings > [llength $roots] - 1} {
  fail "chains change clock root $crossings times for [llength $roots] roots"
} else {
  pass "chains change clock root $crossings times for roots $roots"
}
if {[lsort $stitched] ne [lsort $scan_flops]} {
  fail "[llength $stitched] flip-flops on chains, [llength $scan_flops] scan flip-flops placed"
} else {
  pass "every scan flip-flop is on a chain"
}

set enabled 0
foreach iterm [loads_through_buffers $scan_enable] {
  if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    incr enabled
  }
}
if {$enabled != [llength $scan_flops]} {
  fail "$enabled of [llength $scan_flops] scan enables reach the scan_en pad"
} else {
  pass "scan_en drives every scan enable"
}

# ==============================================================================
# Spare cells
# ==============================================================================

set spare_kinds {
  dfrbp_0 sg13g2_dfrbp_1  dfrbp_1 sg13g2_dfrbp_1  nand2_0 sg13g2_nand2_1  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1   nor2_1  sg13g2_nor2_1   inv_0   sg13g2_inv_1    inv_1   sg13g2_inv_1
  a21oi_0 sg13g2_a21oi_1  mux2_0  sg13g2_mux2_1   xor2_0  sg13g2_xor2_1
  tielo   sg13g2_tielo    tiehi   sg13g2_tiehi
}

# Groups by name, spare_<column>_<row>_<cell>, with their boxes
set misnamed {}
foreach inst $spares {
  if {![regexp {^(spare_(\d+)_(\d+))_(\w+)$} [$inst getName] - group column row kind] ||
      ![dict exists $spare_kinds $kind]} {
    lappend misnamed [$inst getName]
    continue
  }
  dict lappend spare_groups $group [list $kind $inst]
  set box [$inst getBBox]
  if {![info exists group_box($group)]} {
    set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $group_box($group) x1 y1 x2 y2
  set group_box($group) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                              [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
if {![info exists spare_groups]} {
  set spare_groups [dict create]
}
if {[llength $misnamed] > 0} {
  fail "[llength $misnamed] spare instances outside the group names ([join [lrange $misnamed 0 3] {, }])"
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Every tile of the grid whose free rows, less the placement blockages,
# cover SPARE_MIN_ROWS of it holds its group. Other tiles may hold one where
# their rows are beyond the reach of the grid's groups.
set spare_pitch [expr {[config_value SPARE_PITCH] * $dbu}]
set min_rows    [config_value SPARE_MIN_ROWS]
set reach       [config_value SPARE_REACH]
set columns     [expr {max(1, round([$core dx] / double($spare_pitch)))}]
set grid_rows   [expr {max(1, round([$core dy] / double($spare_pitch)))}]
set tile_dx     [expr {[$core dx] / double($columns)}]
set tile_dy     [expr {[$core dy] / double($grid_rows)}]

proc free_row_area {x1 y1 x2 y2} {
  global block
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$middle < $y1 || $middle >= $y2} {
      continue
    }
    set spans [list [list [expr {max([$box xMin], $x1)}] [expr {min([$box xMax], $x2)}]]]
    foreach blockage [$block getBlockages] {
      set cut [$blockage getBBox]
      if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
        continue
      }
      set next {}
      foreach span $spans {
        lassign $span s1 s2
        if {$s2 <= [$cut xMin] || $s1 >= [$cut xMax]} {
          lappend next $span
          continue
        }
        if {$s1 < [$cut xMin]} { lappend next [list $s1 [$cut xMin]] }
        if {$s2 > [$cut xMax]} { lappend next [list [$cut xMax] $s2] }
      }
      set spans $next
    }
    foreach span $spans {
      set area [expr {$area + max(0, [lindex $span 1] - [lindex $span 0]) * double([$box dy])}]
    }
  }
  return $area
}

set grid_tiles {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x1 [expr {[$core xMin] + round($column * $tile_dx)}]
    set y1 [expr {[$core yMin] + round($row * $tile_dy)}]
    set x2 [expr {[$core xMin] + round(($column + 1) * $tile_dx)}]
    set y2 [expr {[$core yMin] + round(($row + 1) * $tile_dy)}]
    if {[free_row_area $x1 $y1 $x2 $y2] >= $min_rows * ($x2 - $x1) * double($y2 - $y1)} {
      lappend grid_tiles spare_${column}_$row
    }
  }
}
set missing {}
foreach tile $grid_tiles {
  if {![dict exists $spare_groups $tile]} {
    lappend missing $tile
  }
}
set extra [expr {[dict size $spare_groups] - [llength $grid_tiles] + [llength $missing]}]
puts [format "spare grid %d by %d tiles of %.1f by %.1f um, %d tiles with %s of their rows free" \
        $columns $grid_rows [um $tile_dx] [um $tile_dy] [llength $grid_tiles] $min_rows]
if {[llength $missing] > 0} {
  fail "spare groups: [llength $missing] of [llength $grid_tiles] grid tiles have no group ([join [lrange $missing 0 3] {, }])"
} else {
  pass "spare groups: [dict size $spare_groups], one in each of the [llength $grid_tiles] grid tiles and $extra for rows beyond their reach"
}

# ------------------------------------------------------------------------------
# Contents, placement and hands off
# ------------------------------------------------------------------------------

set incomplete {}
dict for {group members} $spare_groups {
  set kinds {}
  foreach member $members {
    lassign $member kind inst
    if {[[$inst getMaster] getName] eq [dict get $spare_kinds $kind]} {
      lappend kinds $kind
    }
  }
  if {[lsort $kinds] ne [lsort [dict keys $spare_kinds]]} {
    lappend incomplete $group
  }
}
if {[llength $incomplete] > 0} {
  fail "spare groups: [llength $incomplete] lack cells of [dict size $spare_kinds] or have other masters ([join [lrange $incomplete 0 3] {, }])"
} else {
  pass "spare groups: each holds its [dict size $spare_kinds] cells"
}

set loose {}
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
    lappend loose "[$inst getName] [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? {} : { touchable}}]"
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
    lappend loose "net [$net getName] touchable"
  }
}
if {[llength $loose] > 0} {
  fail "spare cells: [llength $loose] not fixed and dont_touch ([join [lrange $loose 0 3] {, }])"
} else {
  pass "spare cells: all [llength $spares] fixed and dont_touch, with their nets"
}

# ------------------------------------------------------------------------------
# Ties, open outputs, chains and clocks
# ------------------------------------------------------------------------------

# A clock net is any net at a clock pin of a cell that is no spare.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  foreach pin {CLK GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set clock_net([[$iterm getNet] getName]) 1
    }
  }
}

set untied {}
set driven {}
set clocked {}
foreach inst $spares {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] - group]} {
    continue
  }
  set tie_pins [list [$block findITerm ${group}_tielo/L_LO] [$block findITerm ${group}_tiehi/L_HI]]
  foreach iterm [$inst getITerms] {
    set net  [$iterm getNet]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [info exists clock_net([$net getName])])} {
      lappend clocked "$name on [$net getName]"
    }
    if {[$iterm isOutputSignal]} {
      if {$iterm ni $tie_pins && $net ne "NULL"} {
        lappend driven "$name drives [$net getName]"
      }
      continue
    }
    set tied 0
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set tied 1
      foreach other [$net getITerms] {
        set own [string match ${group}_* [[$other getInst] getName]]
        if {!$own || ([$other isOutputSignal] && $other ni $tie_pins)} {
          set tied 0
        }
      }
    }
    if {!$tied} {
      lappend untied $name
    }
  }
}
if {[llength $untied] > 0} {
  fail "spare inputs: [llength $untied] not on a tie net of their own group ([join [lrange $untied 0 3] {, }])"
} else {
  pass "spare inputs: every one on a tie net of its own group"
}
if {[llength $driven] > 0} {
  fail "spare outputs: [llength $driven] connected ([join [lrange $driven 0 3] {, }])"
} else {
  pass "spare outputs: every one open but the ties'"
}
if {[llength $clocked] > 0} {
  fail "spare clocks: [llength $clocked] spare pins on clock nets ([join [lrange $clocked 0 3] {, }])"
} else {
  pass "spare clocks: no spare pin on a clock net"
}

set chained {}
foreach chain [array names listed_chain] {
  foreach name $listed_chain($chain) {
    if {[string match spare_* $name]} {
      lappend chained "$name on chain $chain"
    }
  }
}
if {[llength $chained] > 0} {
  fail "spare chains: [llength $chained] spare flip-flops on scan chains ([join [lrange $chained 0 3] {, }])"
} else {
  pass "spare chains: no spare flip-flop in $::env(CHECK_CHAINS)"
}

# ------------------------------------------------------------------------------
# Reach and straps
# ------------------------------------------------------------------------------

# Distance from the middle of every other placed cell to the nearest group
# middle
set centres {}
foreach group [dict keys $spare_groups] {
  lassign $group_box($group) x1 y1 x2 y2
  lappend centres [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
set farthest 0.0
set farthest_cell ""
if {[llength $centres] > 0} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e12
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
}
puts [format "spare reach: farthest cell %.1f um from a group (%s)" [um $farthest] $farthest_cell]
if {[llength $centres] == 0 || [um $farthest] > $reach} {
  fail [format "spare reach: %.1f um over %s um, or no group" [um $farthest] $reach]
} else {
  pass [format "spare reach: every placed cell within %.1f um of a group, limit %s um" [um $farthest] $reach]
}

# The hot-spot straps are the Metal4 supply wires in the core.
set covered {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal4"} {
        continue
      }
      foreach group [dict keys $spare_groups] {
        if {[overlaps $wire $group_box($group)] && $group ni $covered} {
          lappend covered $group
        }
      }
    }
  }
}
if {[llength $covered] > 0} {
  fail "spare straps: Metal4 supply straps over [llength $covered] spare groups ([join [lrange $covered 0 3] {, }])"
} else {
  pass "spare straps: no Metal4 supply strap over a spare group"
}

# ==============================================================================
# Supplies and placement legality
# ==============================================================================

# Every supply pin of every cell, SRAM and pad is on a supply net of its kind.
set unconnected 0
set supply_nets {VDD VSS IOVDD IOVSS}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supply_nets || [$net getSigType] ne $kind} {
      if {$unconnected < 5} {
        puts "     [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins not on a supply net"
} else {
  pass "every supply pin is on a supply net"
}

# Every instance placed, and the detailed placer's own check clean.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances not placed"
} elseif {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  pass "every instance placed legally"
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures > 0} {
  puts "CHECK FAIL ($failures)"
  exit 1
}
puts "CHECK PASS"
