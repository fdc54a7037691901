# ==============================================================================
# pdn.tcl   Core ring, top-metal mesh, SRAM straps and rails
# ==============================================================================

# IR budget: 2% of 1.2 V (24 mV) per rail at 1.25 times the power-virus load.
# The load is taken as 80 mW: 7 SRAMs at up to 60 pJ an access (6 mW each at
# 100 MHz) and about 40 mW of logic and clock. At 1.25 times that, 83 mA
# flows through each rail, or 26 nA/um2 over the 3.2 mm2 core.
#
# Ring, TopMetal1 and TopMetal2 at 20 um: 83 mA enter at six pads, so a side
# carries about 12 uA per um of ring over 1200 um between feeds. With
# 0.021 ohm/sq the drop is 12e-6 * (0.021 / 20) * 1200^2 / 8 = 2.2 mV.
#
# Mesh, TopMetal1 4 um and TopMetal2 6 um per rail, both at 100 um: the sheets
# are 0.021 * 100 / 4 = 0.53 ohm/sq upward and 0.0145 * 100 / 6 = 0.24 ohm/sq
# across. Over the 2000 um height alone 26e-9 * 0.53 * 2000^2 / 8 = 6.9 mV,
# over the 1600 um width alone 2.0 mV, so about 1.6 mV with both.
#
# Rails and via stacks: a 100 um stretch of Metal1 rail draws 30 uA at three
# times the mean density. Through a Via1 to TopVia1 stack of about 18 ohm that
# is 0.5 mV, and along the 0.44 um rail (0.31 ohm/um) 0.1 mV.
#
# SRAM straps, Metal5 at 3 um and 40 um pitch: an SRAM draws up to 6.3 mA per
# rail, shared by eight straps fed from TopMetal1 every 100 um, under 0.5 mV.
#
# The sum, about 5 mV, leaves the rest of the 24 mV for the hot spots. In
# signoff-2 the correlators reach 3.8 mV on VDD and 5.3 mV on VSS, of which
# about 3.6 mV is already there at the mesh stripes. The densest 50 um tile
# draws 100 mW/mm2, or 0.32 uA per um of rail, so a 100 um rail span between
# stripes of one net adds 0.12 mV along the rail and about 0.1 mV in its
# stacks. A VSS span under a buf_16 and two buf_8 side by side (39 uA) adds
# 1.4 mV.
#
# Metal4 straps (hotspot_straps.tcl) halve those spans. One strap of each
# net runs 5 um beside every stripe of the other net, over the boxes that
# hold 90% of the correlator and ACS cells, and a 1 um Metal5 tap every
# 50 um joins it to its own TopMetal1 stripe. Halving a span removes three
# quarters of the rail share and half of the stack share, about 0.15 mV at
# the densest tile and 0.7 mV at the clustered clock buffers. That current
# passes a single-cut stack at each rail whatever the strap width, so the
# straps are 0.30 um wide and take one Metal4 track each: 46 straps and
# 21.6 mm on signoff-2's placement, 1% of the Metal4 tracks in the boxes.

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core ring and mesh
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths 20.0 -spacings 5.0 -core_offsets 5.0

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 100.0 -offset 25.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 100.0 -offset 25.0 \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM straps
# ------------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. VDD! feeds the periphery from
# a band along the pin edge only, so the first VDD strap of each macro is
# centred on that band, which lies at the top of a mirrored macro.
set strap_width 3.0
set strap_pitch 40.0

foreach cell [get_cells -hier *u_macro] {
  set inst   [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set dbu    [[$inst getBlock] getDbUnitsPerMicron]
  set height [expr {[$master getHeight] / double($dbu)}]

  set band_top 0.0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
      set top [expr {[$box yMax] / double($dbu)}]
      if {[$box yMin] == 0 && $top < $height / 2 && $top > $band_top} {
        set band_top $top
      }
    }
  }
  set band_centre [expr {$band_top / 2}]
  if {[$inst getOrient] eq "MX"} {
    set band_centre [expr {$height - $band_centre}]
  }
  set offset [expr {round(fmod($band_centre - $strap_width / 2, $strap_pitch) * 100) / 100.0}]

  set grid sram_[string map {/ _} [$inst getName]]
  define_pdn_grid -name $grid -macro -instances "^[$inst getName]\$" \
    -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -offset $offset -starts_with POWER
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# ------------------------------------------------------------------------------
# Supply pad straps
# ------------------------------------------------------------------------------

# The straps go in after the ring and the mesh, so each can be moved along its
# pad until it clears the other rail's stripes on the same layer.
pdngen

# Depths are counted into the pad from its core edge, reaches out from the
# core edge. The pads carry the core supplies as bands across the ring:
# VSS on TopMetal1 at depth 2 to 20 um, VDD on TopMetal1 at 22 to 40 um, and
# VDD on TopMetal2 at 23.5 to 38.5 um in the VDD pad only. The VDD ring is
# the outer one (reach 30 to 50 um), on TopMetal2 north and south and on
# TopMetal1 west and east, and the VSS ring the inner one (5 to 25 um).
#
# A VDD pad gets a TopMetal2 strap from its TopMetal2 band to the VDD ring. A
# VSS pad gets a TopMetal1 strap from its VSS band; west and east it stops
# short of the VDD ring and a TopMetal2 strap carries it over to the VSS ring.
# A TopMetal1 strap must never reach the VDD band: in run signoff-1 straps
# that ended on the VSS band left every VDD pad unconnected.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set strap_half 10.0
set clearance  3.0

# layer, reach, depth
set pad_straps {
  sg13g2_IOPadVdd {{TopMetal2 30.0 35.0}}
  sg13g2_IOPadVss {{TopMetal1  5.0 18.0}}
}
set side_straps {
  sg13g2_IOPadVdd {{TopMetal2 30.0 35.0}}
  sg13g2_IOPadVss {{TopMetal1 53.0 18.0} {TopMetal2  5.0 16.0}}
}

proc shapes_on {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc clear_of {boxes x1 y1 x2 y2 gap} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 + $gap && $bx1 < $x2 + $gap && $y1 < $by2 + $gap && $by1 < $y2 + $gap} {
      return 0
    }
  }
  return 1
}

foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
  foreach cell [get_cells -filter "ref_name == $master"] {
    set inst [sta::sta_to_db_inst $cell]
    set pad  [$inst getBBox]

    # Pad side, core edge and pad edge along the strap axis
    if {[$pad xMax] <= [$core xMin]} {
      set axis x; set sense -1; set core_edge [$core xMin]; set pad_edge [$pad xMax]
    } elseif {[$pad xMin] >= [$core xMax]} {
      set axis x; set sense  1; set core_edge [$core xMax]; set pad_edge [$pad xMin]
    } elseif {[$pad yMax] <= [$core yMin]} {
      set axis y; set sense -1; set core_edge [$core yMin]; set pad_edge [$pad yMax]
    } else {
      set axis y; set sense  1; set core_edge [$core yMax]; set pad_edge [$pad yMin]
    }
    if {$axis eq "x"} {
      set across_low [$pad yMin]; set across_high [$pad yMax]
      set table $side_straps
    } else {
      set across_low [$pad xMin]; set across_high [$pad xMax]
      set table $pad_straps
    }
    set straps [dict get $table $master]
    if {$master eq "sg13g2_IOPadVdd"} {
      set net [$block findNet VDD]; set other [$block findNet VSS]
    } else {
      set net [$block findNet VSS]; set other [$block findNet VDD]
    }
    set swire    [odb::dbSWire_create $net ROUTED]

    # Nearest place to the pad centre, at most 22 um off it, where every
    # strap of the pad clears the other rail
    set centre [expr {($across_low + $across_high) / 2}]
    set half   [expr {round($strap_half * $dbu)}]
    set gap    [expr {round($clearance * $dbu)}]
    set placed {}
    for {set step 0} {$step <= 22 && $placed eq {}} {incr step} {
      foreach shift [list $step [expr {-$step}]] {
        set c  [expr {$centre + $shift * $dbu}]
        set b1 [expr {$c - $half}]
        set b2 [expr {$c + $half}]
        set boxes {}
        foreach strap $straps {
          lassign $strap layer reach depth
          set a1 [expr {$core_edge + $sense * round($reach * $dbu)}]
          set a2 [expr {$pad_edge + $sense * round($depth * $dbu)}]
          if {$a1 > $a2} { lassign [list $a2 $a1] a1 a2 }
          if {$axis eq "x"} {
            set box [list $a1 $b1 $a2 $b2]
          } else {
            set box [list $b1 $a1 $b2 $a2]
          }
          if {![clear_of [shapes_on $other $layer] {*}$box $gap]} {
            set boxes {}
            break
          }
          lappend boxes [list $layer $box]
        }
        if {$boxes ne {}} {
          set placed $boxes
          break
        }
      }
    }
    if {$placed eq {}} {
      utl::error PDN 901 "No clear place for the supply strap of [$inst getName]"
    }
    foreach shape $placed {
      lassign $shape layer box
      odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
    }
  }
}

# Vias between the straps and the rings. The flow runs pdngen after this
# file; io_vias.tcl (POST_PDN_TCL) then removes the vias that it lays inside
# the pad ring's cells.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
