# ==============================================================================
# hotspot_straps.tcl   Metal4 supply straps over the correlators and ACS
# ==============================================================================

# Sourced after global placement, so the boxes follow the placed cells. The
# sizes are derived in the IR budget at the head of pdn.tcl.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set hotspot_units {
  correlators {^u_core\.u_correlator_bank\.}
  viterbi     {^u_core\.u_viterbi\.(u_acs_array|u_traceback)\.}
}
set strap_width    0.30
set strap_offset   5.0
set tap_width      1.0
set tap_pitch      50.0
set sram_clearance 2.0
set track_pitch    0.48

# ------------------------------------------------------------------------------
# Hot-spot boxes
# ------------------------------------------------------------------------------

# Each box holds the middle 90% of its units' cells in both directions, so a
# few cells pulled far away by their nets do not stretch it. At 80% the box
# of signoff-2's correlators stopped 57 um short of its worst VSS pin.
proc middle_range {values} {
  set values [lsort -integer $values]
  set count  [llength $values]
  return [list [lindex $values [expr {$count / 20}]] \
               [lindex $values [expr {$count - 1 - $count / 20}]]]
}

set hotspot_boxes {}
dict for {unit pattern} $hotspot_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 100} {
    utl::error PDN 911 "Hot spot $unit: [llength $xs] cells found, placement missing?"
  }
  lassign [middle_range $xs] x1 x2
  lassign [middle_range $ys] y1 y2

  # The cells are not legalized yet, so the box edges are snapped to the
  # rows: an edge off the 5 nm grid gave 68 off-grid markers in signoff-3.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y1 [expr {[$core yMin] + int(ceil(($y1 - [$core yMin]) / double($row_height))) * $row_height}]
  set y2 [expr {[$core yMin] + int(floor(($y2 - [$core yMin]) / double($row_height))) * $row_height}]
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  lappend hotspot_boxes [list $x1 $y1 $x2 $y2]
  utl::info PDN 912 [format "Hot spot %s: %d cells, box (%.1f %.1f) (%.1f %.1f) um" \
    $unit [llength $xs] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Mesh stripes and SRAM keep-outs
# ------------------------------------------------------------------------------

# Centres of the upright TopMetal1 mesh stripes of a net inside the core
proc mesh_stripes {net core} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} { continue }
      # Only stripes that cross the whole core: the VSS pad straps are short
      # TopMetal1 boxes beyond the core, and a strap taken beside one of
      # them shorted VDD to VSS in run signoff-3.
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box getDY] > [$box getDX] && $centre > [$core xMin] && $centre < [$core xMax] &&
          [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
        lappend centres $centre
        set ::stripe_half [expr {[$box getDX] / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

# Centres of a net's Metal1 rails. A tap runs along one of them, so that it
# meets the rail's own via stack under the stripe: a tap between two stacks
# gets no via of its own (PDN-0110), as the new cut would stand too close to
# theirs.
proc rail_centres {net} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} { continue }
      if {[$box getDX] > [$box getDY]} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} { set best $value }
  }
  return $best
}

proc overlaps_any {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} { return 1 }
  }
  return 0
}

set power  [$block findNet VDD]
set ground [$block findNet VSS]
set stripes [dict create VDD [mesh_stripes $power $core] VSS [mesh_stripes $ground $core]]

# The halo is taken from the flow, the clearance keeps the strap ends off
# the SRAM straps on Metal5.
set halo 20.0
if {[info exists ::env(MACRO_HALO)]} { set halo $::env(MACRO_HALO) }
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set box    [$inst getBBox]
  set margin [expr {round(($halo + $sram_clearance) * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# A strap over a spare group would take the Metal4 and the via landings
# that a later metal-only change needs at the group's pins, so each group's
# box, widened by spare_clearance, is kept out like an SRAM.
set spare_clearance [expr {round(5.0 * $dbu)}]
array unset spare_box
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] - group]} { continue }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[info exists spare_box($group)]} {
    lassign $spare_box($group) x1 y1 x2 y2
    set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  set spare_box($group) $corners
}
foreach group [array names spare_box] {
  lassign $spare_box($group) x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $spare_clearance}] [expr {$y1 - $spare_clearance}] \
                         [expr {$x2 + $spare_clearance}] [expr {$y2 + $spare_clearance}]]
}
utl::info PDN 914 "Hot-spot straps keep out of [array size spare_box] spare groups"

# Spans of y1..y2 at x that stay out of every keep-out
proc open_spans {x half y1 y2 keepouts} {
  set spans [list [list $y1 $y2]]
  foreach box $keepouts {
    lassign $box kx1 ky1 kx2 ky2
    if {$x + $half <= $kx1 || $x - $half >= $kx2} { continue }
    set next {}
    foreach span $spans {
      lassign $span s1 s2
      if {$s2 <= $ky1 || $s1 >= $ky2} {
        lappend next $span
        continue
      }
      if {$s1 < $ky1} { lappend next [list $s1 $ky1] }
      if {$s2 > $ky2} { lappend next [list $ky2 $s2] }
    }
    set spans $next
  }
  return $spans
}

# ------------------------------------------------------------------------------
# Straps and taps
# ------------------------------------------------------------------------------

# A strap of one net runs beside each mesh stripe of the other net, at the
# middle of its own rails' span, on a Metal4 track so that it takes just one.
# Metal4 and TopMetal1 are both upright, so short Metal5 taps carry the strap
# over to its own net's nearest stripe and across its full width.
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set half   [expr {round($strap_width * $dbu / 2)}]
set tap_half [expr {round($tap_width * $dbu / 2)}]
set pitch  [expr {round($track_pitch * $dbu)}]
set strap_count 0
set strap_length 0.0
set tap_count 0

foreach {net other} [list $power VSS $ground VDD] {
  set swire [odb::dbSWire_create $net ROUTED]
  set own   [dict get $stripes [$net getName]]
  set rails [rail_centres $net]
  foreach box $hotspot_boxes {
    lassign $box bx1 by1 bx2 by2
    foreach across [dict get $stripes $other] {
      if {$across < $bx1 || $across > $bx2} { continue }
      set x [expr {round(($across + $strap_offset * $dbu) / double($pitch)) * $pitch}]

      set target {}
      foreach centre $own {
        if {$centre > $x && ($target eq {} || $centre < $target)} { set target $centre }
      }
      if {$target eq {}} { continue }

      foreach span [open_spans $x $half $by1 $by2 $keepouts] {
        lassign $span y1 y2
        if {$y2 - $y1 < $tap_pitch * $dbu} { continue }
        odb::dbSBox_create $swire $metal4 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2 STRIPE
        incr strap_count
        set strap_length [expr {$strap_length + ($y2 - $y1) / double($dbu)}]

        # Taps never cross an SRAM, whose Metal5 straps carry both nets
        for {set step [expr {$y1 + round($tap_pitch * $dbu / 2)}]} {$step < $y2} \
            {set step [expr {$step + round($tap_pitch * $dbu)}]} {
          set y [nearest $rails $step]
          set tap [list [expr {$x - $half}] [expr {$y - $tap_half}] \
                        [expr {$target + $::stripe_half}] [expr {$y + $tap_half}]]
          if {$y <= $y1 || $y >= $y2 || [overlaps_any {*}$tap $keepouts]} { continue }
          odb::dbSBox_create $swire $metal5 {*}$tap STRIPE
          incr tap_count
        }
      }
    }
  }
}
utl::info PDN 913 [format "Hot-spot straps: %d on Metal4, %.0f um, %d taps on Metal5" \
  $strap_count $strap_length $tap_count]

# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------

# The Metal4 straps meet the Metal1 rails only of their own net, and the
# Metal5 taps only their own stripes. The grid also joins the supply pins of
# the pad ring's cells, which are joined inside already: those vias are
# removed again (io_vias.tcl).
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name hotspot_straps -existing
add_pdn_connect -grid hotspot_straps -layers {Metal1 Metal4}
add_pdn_connect -grid hotspot_straps -layers {Metal4 Metal5}
add_pdn_connect -grid hotspot_straps -layers {Metal5 TopMetal1}
pdngen

source [file join [file dirname [info script]] io_vias.tcl]
