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
# The sum, about 5 mV, leaves the rest of the 24 mV for the correlator and
# ACS hot spot, which gets Metal4 straps once the first IR map shows it.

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

# Only the core supply pads feed the ring. Each gets a 20 um strap from its
# own pin to the core edge, on TopMetal2 at the west and east and on
# TopMetal1 at the north and south, so that it crosses the ring sides at a
# right angle. The existing-shapes grid adds the vias to its own ring. The
# pad's core pin is a 3 um band along its inner edge on every layer, and the
# strap overlaps that band only: deeper in, the pad's own IO supply buses
# run across it on TopMetal1 (a strap that reached 40 um in shorted VDD to
# the IO ground in run route-1).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set half  [expr {10 * $dbu}]
set reach [expr {5 * $dbu}]
set pin_depth [expr {3 * $dbu}]

foreach {master pin net} {sg13g2_IOPadVdd vdd VDD sg13g2_IOPadVss vss VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach cell [get_cells -filter "ref_name == $master"] {
    set inst [sta::sta_to_db_inst $cell]
    set pad  [$inst getBBox]
    set centre_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set centre_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    if {[$pad xMax] <= [$core xMin]} {
      set strap [list TopMetal2 [expr {[$pad xMax] - $pin_depth}] [expr {$centre_y - $half}] \
                   [expr {[$core xMin] - $reach}] [expr {$centre_y + $half}]]
    } elseif {[$pad xMin] >= [$core xMax]} {
      set strap [list TopMetal2 [expr {[$core xMax] + $reach}] [expr {$centre_y - $half}] \
                   [expr {[$pad xMin] + $pin_depth}] [expr {$centre_y + $half}]]
    } elseif {[$pad yMax] <= [$core yMin]} {
      set strap [list TopMetal1 [expr {$centre_x - $half}] [expr {[$pad yMax] - $pin_depth}] \
                   [expr {$centre_x + $half}] [expr {[$core yMin] - $reach}]]
    } else {
      set strap [list TopMetal1 [expr {$centre_x - $half}] [expr {[$core yMax] + $reach}] \
                   [expr {$centre_x + $half}] [expr {[$pad yMin] + $pin_depth}]]
    }
    lassign $strap layer x1 y1 x2 y2
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  }
}

define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
