# ==============================================================================
# spare_cells.tcl   Fixed spare cell groups on a grid over the rows
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# Flip-flops in the lower row, gates and the two ties above them, so that
# every tie net stays inside the group.
set group_rows {
  {dfrbp_0 dfrbp_1}
  {nand2_0 nand2_1 nor2_0 tielo tiehi nor2_1 inv_0 inv_1 a21oi_0 mux2_0 xor2_0}
}
set group_masters {
  dfrbp sg13g2_dfrbp_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  inv   sg13g2_inv_1
  a21oi sg13g2_a21oi_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
}

# NAND2 inputs are tied low and NOR2 and AOI21 inputs high, which turns off
# the series stack of each for low leakage. The flip-flops are held in
# reset with their clock low, so they never toggle or power up unknown.
set input_ties {
  sg13g2_dfrbp_1 {CLK low  D low  RESET_B low}
  sg13g2_nand2_1 {A low  B low}
  sg13g2_nor2_1  {A high B high}
  sg13g2_inv_1   {A high}
  sg13g2_a21oi_1 {A1 high A2 high B1 high}
  sg13g2_mux2_1  {A0 low  A1 low  S low}
  sg13g2_xor2_1  {A low  B low}
}

proc cell_master {cell masters} {
  return [[ord::get_db] findMaster [dict get $masters [regsub {_\d+$} $cell ""]]]
}

set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set group_width 0
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    incr width [[cell_master $cell $group_masters] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set ::spare_group [list $group_width [expr {[llength $group_rows] * $row_height}] \
                        [expr {4 * [$site getWidth]}] [$core xMin]]

# ------------------------------------------------------------------------------
# Rows and keep-outs
# ------------------------------------------------------------------------------

# Row pieces by their height, after the rows under the macro halos are cut
array unset ::row_pieces
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

set ::spare_keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    lappend ::spare_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                   [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

proc blocked_at {x1 y1 x2 y2} {
  foreach box $::spare_keepouts {
    lassign $box kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      return 1
    }
  }
  return 0
}

# Orientation of the row piece at height y that holds x1 to x2, or ""
proc row_under {y x1 x2} {
  if {![info exists ::row_pieces($y)]} {
    return ""
  }
  foreach piece $::row_pieces($y) {
    lassign $piece px1 px2 orient
    if {$px1 <= $x1 && $px2 >= $x2} {
      return $orient
    }
  }
  return ""
}

# Free row spans {x1 x2 y} whose row middle y lies in the box, clipped to
# it, less the placement blockages
proc free_spans {x1 y1 x2 y2 row_height} {
  set found {}
  foreach row_y [array names ::row_pieces] {
    set middle [expr {$row_y + $row_height / 2}]
    if {$middle < $y1 || $middle >= $y2} {
      continue
    }
    foreach piece $::row_pieces($row_y) {
      set spans [list [list [expr {max([lindex $piece 0], $x1)}] [expr {min([lindex $piece 1], $x2)}]]]
      foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] >= $row_y + $row_height || [$box yMax] <= $row_y} {
          continue
        }
        set next {}
        foreach span $spans {
          lassign $span s1 s2
          if {$s2 <= [$box xMin] || $s1 >= [$box xMax]} {
            lappend next $span
            continue
          }
          if {$s1 < [$box xMin]} { lappend next [list $s1 [$box xMin]] }
          if {$s2 > [$box xMax]} { lappend next [list [$box xMax] $s2] }
        }
        set spans $next
      }
      foreach span $spans {
        if {[lindex $span 1] > [lindex $span 0]} {
          lappend found [list {*}$span $middle]
        }
      }
    }
  }
  return $found
}

# Lower-left corner of the free group place nearest x y inside the tile,
# with the clearance to every keep-out, or {} where there is none. The
# corners step along the site grid and the row heights, and both rows must
# hold the whole width.
proc group_place {tile x y clearance} {
  lassign $::spare_group width height step origin
  lassign $tile tx1 ty1 tx2 ty2
  set candidates {}
  set first [expr {$origin + int(ceil(($tx1 - $origin) / double($step))) * $step}]
  foreach row_y [array names ::row_pieces] {
    if {$row_y < $ty1 || $row_y + $height > $ty2} {
      continue
    }
    for {set left $first} {$left + $width <= $tx2} {incr left $step} {
      lappend candidates [list [expr {hypot($left + $width / 2.0 - $x, $row_y + $height / 2.0 - $y)}] $left $row_y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate - left bottom
    if {[blocked_at [expr {$left - $clearance}] [expr {$bottom - $clearance}] \
           [expr {$left + $width + $clearance}] [expr {$bottom + $height + $clearance}]]} {
      continue
    }
    set lower [row_under $bottom $left [expr {$left + $width}]]
    set upper [row_under [expr {$bottom + $height / 2}] $left [expr {$left + $width}]]
    if {$lower ne "" && $upper ne ""} {
      return [list $left $bottom [list $lower $upper]]
    }
  }
  return {}
}

# Centre of a group placed by group_place, which then keeps other groups off
proc group_centre {left bottom orients} {
  lassign $::spare_group width height
  lappend ::spare_keepouts [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
  return [list [expr {$left + $width / 2.0}] [expr {$bottom + $height / 2.0}]]
}

proc centroid {spans} {
  set length 0.0
  set sum_x  0.0
  set sum_y  0.0
  foreach span $spans {
    lassign $span x1 x2 y
    set length [expr {$length + $x2 - $x1}]
    set sum_x  [expr {$sum_x + ($x2 - $x1) * ($x1 + $x2) / 2.0}]
    set sum_y  [expr {$sum_y + ($x2 - $x1) * $y}]
  }
  return [list $length [expr {$sum_x / max($length, 1)}] [expr {$sum_y / max($length, 1)}]]
}

# Free row points {x y distance} every 10 um farther than reach from every
# group centre
proc uncovered {spans centres reach} {
  set far {}
  foreach span $spans {
    lassign $span x1 x2 y
    for {set x $x1} {$x <= $x2} {set x [expr {$x + 10000}]} {
      set nearest 1e12
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      if {$nearest > $reach} {
        lappend far [list $x $y $nearest]
      }
    }
  }
  return $far
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# One tile of about SPARE_PITCH um each way per group. A tile whose free
# rows cover SPARE_MIN_ROWS of it gets a group as near as it fits to their
# centroid, kept 10 um from the blockages and macro halos, so that the rows
# at the SRAM pins stay free for their pin buffers.
set pitch     [expr {$::env(SPARE_PITCH) * $dbu}]
set reach     [expr {$::env(SPARE_REACH) * $dbu}]
set clearance [expr {round(10.0 * $dbu)}]
set columns   [expr {max(1, round([$core dx] / double($pitch)))}]
set grid_rows [expr {max(1, round([$core dy] / double($pitch)))}]
set tile_dx   [expr {[$core dx] / double($columns)}]
set tile_dy   [expr {[$core dy] / double($grid_rows)}]

set tiles {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    lappend tiles [list $column $row \
      [list [expr {[$core xMin] + round($column * $tile_dx)}] [expr {[$core yMin] + round($row * $tile_dy)}] \
            [expr {[$core xMin] + round(($column + 1) * $tile_dx)}] [expr {[$core yMin] + round(($row + 1) * $tile_dy)}]]]
  }
}

set places  {}
set centres {}
set taken   {}
foreach tile $tiles {
  lassign $tile column row box
  lassign $box x1 y1 x2 y2
  lassign [centroid [free_spans {*}$box $row_height]] length x y
  if {$length * $row_height < $::env(SPARE_MIN_ROWS) * ($x2 - $x1) * double($y2 - $y1)} {
    continue
  }
  set place [group_place $box $x $y $clearance]
  if {$place eq {}} {
    utl::warn FLW 71 "Spare tile ${column}_${row}: no free place for a group"
    continue
  }
  lappend taken ${column}_$row
  lappend places [list $column $row {*}$place]
  lappend centres [group_centre {*}$place]
}

# Rows that no grid group reaches, such as the pin rows between TB's channel
# blockage and RXFB1, get a group of their tile at the middle of the far
# rows, with no clearance since such strips are narrow. The group may stand
# up to half a pitch outside its tile, where the strip is narrower than a group.
set all_spans [free_spans [$core xMin] [$core yMin] [$core xMax] [$core yMax] $row_height]
foreach tile $tiles {
  lassign $tile column row box
  if {"${column}_$row" in $taken} {
    continue
  }
  set far [uncovered [free_spans {*}$box $row_height] $centres $reach]
  if {[llength $far] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / double([llength $far])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far])}]
  lassign $box x1 y1 x2 y2
  set wider [list [expr {max($x1 - $pitch / 2, [$core xMin])}] [expr {max($y1 - $pitch / 2, [$core yMin])}] \
                  [expr {min($x2 + $pitch / 2, [$core xMax])}] [expr {min($y2 + $pitch / 2, [$core yMax])}]]
  set place [group_place $wider $x $y 0]
  if {$place eq {}} {
    utl::warn FLW 72 "Spare tile ${column}_${row}: [llength $far] row points beyond reach and no place for a group"
    continue
  }
  lappend places [list $column $row {*}$place]
  lappend centres [group_centre {*}$place]
}

set farthest 0.0
foreach point [uncovered $all_spans $centres 0] {
  set farthest [expr {max($farthest, [lindex $point 2])}]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

foreach place $places {
  lassign $place column row x y orients
  set prefix spare_${column}_${row}

  set tie_net(low)  [odb::dbNet_create $block ${prefix}_low]
  set tie_net(high) [odb::dbNet_create $block ${prefix}_high]
  set cells {}
  foreach level_cells $group_rows orient $orients level {0 1} {
    set cursor $x
    foreach cell $level_cells {
      set master [cell_master $cell $group_masters]
      set inst [odb::dbInst_create $block $master ${prefix}_$cell]
      $inst setOrient $orient
      $inst setLocation $cursor [expr {$y + $level * $row_height}]
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      lappend cells $inst
    }
  }

  [[$block findInst ${prefix}_tielo] findITerm L_LO] connect $tie_net(low)
  [[$block findInst ${prefix}_tiehi] findITerm L_HI] connect $tie_net(high)
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![dict exists $input_ties $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net([dict get $input_ties $master [[$iterm getMTerm] getName]])
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies and dont_touch
# ------------------------------------------------------------------------------

# The supply pins are joined first, because global_connect skips instances
# marked dont_touch.
add_global_connection -net VDD -inst_pattern {spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {spare_.*} -pin_pattern {^VSS$} -ground
global_connect

set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

set spare_count 0
set spare_area  0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  }
}
utl::info FLW 70 [format "Spare cells: %d groups on a %d by %d grid of %.1f by %.1f um, %d cells, %.0f um2" \
  [llength $places] $columns $grid_rows [expr {$tile_dx / $dbu}] [expr {$tile_dy / $dbu}] \
  $spare_count $spare_area]
utl::info FLW 73 [format "Spare cells: farthest free row point %.1f um from a group centre" \
  [expr {$farthest / $dbu}]]
if {$farthest > $reach} {
  utl::warn FLW 74 "Spare cells: rows beyond the reach of $::env(SPARE_REACH) um"
}
