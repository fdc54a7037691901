# ==============================================================================
# sram_pin_buffers.tcl   A buffer at every SRAM signal pin
# ==============================================================================

# The SRAM outputs allow 64 fF and their inputs 0.595 ns of slew, while
# their logic stands 100 to 300 um from the pin edge, and the routes may
# leave the straight line around the halos. Every output whose nearest
# load, and every input whose driver, stands farther than pin_reach gets a
# buffer of its own just outside the halo: an output drives only that
# buffer, and an input is driven only by it, so each input can also take
# its own hold delay. Repair then sizes the buffers for the long wires
# behind them.
set pin_reach   [expr {$::env(MACRO_HALO) + 20.0}]
set pin_buffer  sg13g2_buf_2
set pin_offset  [expr {$::env(MACRO_HALO) + 2.0}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc pin_um {iterm} {
  set dbu [[[$iterm getInst] getBlock] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc is_tie {iterm} {
  return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
}

set inputs  0
set outputs 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$sram getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # Timing pins by name, since bus pin names don't survive pattern matching
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells [$sram getName]]] {
    dict set sta_pins [get_full_name $pin] $pin
  }

  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [pin_um $iterm] pin_x pin_y

    # An output counts its nearest load, an input its driver. A tie cell
    # needs no buffer.
    set nearest 1e9
    set tied 0
    set others 0
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      incr others
      if {[is_tie $other]} {
        set tied 1
      }
      if {[[[$other getInst] getMaster] getType] eq "BLOCK"} {
        continue
      }
      if {!$output && ![$other isOutputSignal]} {
        continue
      }
      lassign [pin_um $other] x y
      set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$tied || $others == 0 || $nearest <= $pin_reach} {
      continue
    }

    # Just outside the halo, in front of the pin
    if {$pin_y < $centre_y} {
      set location [list $pin_x [expr {$pin_y - $pin_offset - $row_height}]]
    } else {
      set location [list $pin_x [expr {$pin_y + $pin_offset}]]
    }

    set sram_pin [dict get $sta_pins [$sram getName]/[[$iterm getMTerm] getName]]
    if {$output} {
      insert_buffer -buffer_cell $pin_buffer -net [get_nets -of_objects $sram_pin] \
        -buffer_name sram_pin_buffer -net_name sram_pin_net \
        -location $location
      incr outputs
    } else {
      insert_buffer -buffer_cell $pin_buffer -load_pins $sram_pin -location $location \
        -buffer_name sram_pin_buffer -net_name sram_pin_net
      incr inputs
    }
  }
}
utl::info FLW 60 "SRAM pin buffers: $outputs at outputs, $inputs at inputs"

# ------------------------------------------------------------------------------
# Read data behind the test-mode select
# ------------------------------------------------------------------------------

# The read select of each wrapper stands at the pin edge, and the gate that
# passes A_DOUT drives the read register, which may stand hundreds of um
# away. Such a gate gets a buffer beside it, which repair sizes for the wire,
# as the pin buffers are. In a trial without it an a21oi_2 drove 720 um of
# RXFB0 read data with 1.38 ns of slew and missed setup by 0.2 ns.
set select_buffers 0
foreach inst [$block getInsts] {
  if {![string match *.u_read_select.* [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  lassign [pin_um $output] cell_x cell_y
  set nearest 1e9
  set leaves 0
  foreach other [$net getITerms] {
    if {$other eq $output || [string match *.u_read_select.* [[$other getInst] getName]]} {
      continue
    }
    incr leaves
    lassign [pin_um $other] x y
    set nearest [expr {min($nearest, abs($x - $cell_x) + abs($y - $cell_y))}]
  }
  if {$leaves == 0 || $nearest <= $pin_reach} {
    continue
  }
  set select_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  insert_buffer -buffer_cell $pin_buffer -net [get_nets -of_objects $select_pin] \
    -buffer_name sram_read_buffer -net_name sram_read_net -location [list $cell_x $cell_y]
  incr select_buffers
}
utl::info FLW 61 "SRAM read data: $select_buffers buffers behind the test-mode select"
