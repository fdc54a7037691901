# ==============================================================================
# floorplan.tcl   Pad ring, SRAM placement, halos and channel blockages
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==============================================================================
# Pad ring
# ==============================================================================

# Pad cells are 80 um by 180 um. The ring stands 140 um inside the die edge,
# which leaves room for the 70 um bond pads and the seal ring.
set pad_width   80
set pad_length  180
set bond_size   70
set seal_offset 70
set ring_offset [expr {$bond_size + $seal_offset}]

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1           -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# ------------------------------------------------------------------------------
# Pad order, south to north and west to east
# ------------------------------------------------------------------------------

set pad_order {
  IO_WEST {
    adc_q[0] adc_q[1] adc_q[2] adc_q[3] adc_q[4] adc_q[5] adc_q[6] adc_q[7] adc_q[8] adc_q[9]
    VSS clk adc_strobe VDD
    adc_i[0] adc_i[1] adc_i[2] adc_i[3] adc_i[4] adc_i[5] adc_i[6] adc_i[7] adc_i[8] adc_i[9]
  }
  IO_EAST {
    IOVSS
    dac_q[0] dac_q[1] dac_q[2] dac_q[3] dac_q[4] dac_q[5] dac_q[6] dac_q[7] dac_q[8] dac_q[9]
    VSS VDD
    dac_i[0] dac_i[1] dac_i[2] dac_i[3] dac_i[4] dac_i[5] dac_i[6] dac_i[7] dac_i[8] dac_i[9]
    IOVDD
  }
  IO_NORTH {
    IOVDD VDD VSS status_lock status_irq rst_n VDD VSS
    spi_sclk spi_cs_n spi_mosi spi_miso IOVSS IOVDD
  }
  IO_SOUTH {
    IOVDD VDD VSS epoch_in epoch_out test_mode scan_en VDD VSS IOVSS IOVSS
  }
}

set supply_master {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

# ------------------------------------------------------------------------------
# Pad placement
# ------------------------------------------------------------------------------

# Every pad gets an equal share of its edge, so each pad, and in particular
# each supply pad, has at least one filler on either side.
set placed_pads {}
foreach {row names} $pad_order {
  set edge [string tolower [string range $row 3 end]]
  if {$row eq "IO_WEST" || $row eq "IO_EAST"} {
    set edge_length [expr {([$die yMax] - [$die yMin]) / $dbu}]
  } else {
    set edge_length [expr {([$die xMax] - [$die xMin]) / $dbu}]
  }
  set span_start [expr {$ring_offset + $pad_length}]
  set pitch [expr {($edge_length - 2 * $span_start) / double([llength $names])}]
  if {$pitch < $pad_width + 1} {
    utl::error FLW 1 "$row holds [llength $names] pads, no room for fillers"
  }

  foreach type [dict keys $supply_master] {
    set master [dict get $supply_master $type]
    set supplies($type) {}
    foreach cell [get_cells -filter "ref_name == $master" *${edge}*] {
      lappend supplies($type) [get_full_name $cell]
    }
    set supplies($type) [lsort -dictionary $supplies($type)]
  }

  set index 0
  foreach name $names {
    if {[dict exists $supply_master $name]} {
      if {[llength $supplies($name)] == 0} {
        utl::error FLW 2 "no $name pad left for the $edge edge"
      }
      set pad [lindex $supplies($name) 0]
      set supplies($name) [lrange $supplies($name) 1 end]
    } else {
      set pad ""
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
          set pad [$inst getName]
        }
      }
      if {$pad eq ""} {
        utl::error FLW 3 "port $name has no pad"
      }
    }
    set location [expr {$span_start + round($index * $pitch + ($pitch - $pad_width) / 2.0)}]
    place_pad -row $row -location $location $pad
    lappend placed_pads $pad
    incr index
  }

  foreach type [dict keys $supply_master] {
    if {[llength $supplies($type)] > 0} {
      utl::error FLW 4 "$type pads $supplies($type) are not in the $edge order"
    }
  }
}

# ------------------------------------------------------------------------------
# Corners, fillers and bond pads
# ------------------------------------------------------------------------------

place_corners sg13g2_Corner

set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond bondpad_70x70 $placed_pads -offset {5.0 -70.0}

remove_io_rows

# ==============================================================================
# SRAM macros
# ==============================================================================

# Planned origins in core coordinates (um). R0 faces the pins south, MX north.
set macro_plan {
  u_acq1    120.00   460.00  MX
  u_acq0    120.00  1200.00  R0
  u_tb      660.00  1300.00  R0
  u_rxfb0     0.00  1663.54  R0
  u_rxfb1  1136.16  1663.54  R0
  u_txfb0   650.40     0.00  MX
  u_txfb1  1127.04     0.00  MX
}

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Origins are snapped to the site width across and the row height upward,
# stepping back inside the core where rounding would push an edge out.
foreach {name x y orientation} $macro_plan {
  set inst [sta::sta_to_db_inst [get_cells -hier *${name}?u_macro]]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  set column [expr {round($x * $dbu / $site_width)}]
  set row    [expr {round($y * $dbu / $row_height)}]
  while {[$core xMin] + $column * $site_width + $width > [$core xMax]} {
    incr column -1
  }
  while {[$core yMin] + $row * $row_height + $height > [$core yMax]} {
    incr row -1
  }
  set llx [expr {([$core xMin] + $column * $site_width) / double($dbu)}]
  set lly [expr {([$core yMin] + $row * $row_height) / double($dbu)}]

  place_macro -macro_name [$inst getName] -location [list $llx $lly] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set macro($name) $inst
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

# The halo keeps cells clear of the macro edges for pin escape and the
# Metal5 straps. Rows inside it are cut in the tapcell step.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach name [array names macro] {
  odb::dbBox_create $macro($name) $halo $halo $halo $halo
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# The transmit pair faces its pins away from the channel between them, and
# no data crosses it, so no cell is placed there.
lassign [box_um $macro(u_txfb0)] - - tx_left_end tx_top
lassign [box_um $macro(u_txfb1)] tx_right_start - - -
create_blockage -region [list $tx_left_end [lindex $core_box 1] $tx_right_start $tx_top]

# The channel above TB carries RXFB1's routes, and only the rows just below
# the receive frame buffers' pins hold cells, for their pin buffers. In run
# signoff-3 the channel was open, 447 of the 608 ACS flip-flops were placed
# in it, away from the rest of their loop below TB, and their nets crossed
# TB around its ends (197 fF on one wire), which missed setup by 0.51 ns.
lassign [box_um $macro(u_tb)] tb_left - - tb_top
lassign [box_um $macro(u_rxfb1)] - rx_bottom - -
set halo_um    $::env(MACRO_HALO)
set pin_rows   4
set row_um     [expr {$row_height / double($dbu)}]
create_blockage -region [list [expr {$tb_left - $halo_um}] [expr {$tb_top + $halo_um}] \
                         [lindex $core_box 2] [expr {$rx_bottom - $halo_um - $pin_rows * $row_um}]]

# ==============================================================================
# North band
# ==============================================================================

# The receive frame buffers stand at the two ends of the north band with
# their pins facing the channel above TB, which TB leaves 244 um high, and
# the SPI slave, register file, memory BIST and receive frame-buffer ports
# are placed between them by their nets. Each SRAM pin gets its first cell
# at the pin from sram_pin_buffers.tcl.
#
# The band has no placement region. In trial fp1 an inclusive region over
# it held only the units' 211 named flip-flops, since flat synthesis leaves
# their logic unnamed, and the placer kept the whole box free of every other
# cell: global placement counted it as blocked, and legalization after
# repair moved 173 cells out by up to 387 um.
