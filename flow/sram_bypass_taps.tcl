# ==============================================================================
# sram_bypass_taps.tcl   Bypass taps onto the SRAM pin nets
# ==============================================================================

# Synthesis leaves each input of a read-select instance on the wrapper net
# behind its macro pin. Pin buffers, repair buffers and hold delay cells
# later stand between that net and the pin, and a fault on them reached no
# capture. Each tap moves here onto the net connected to the macro pin,
# through any chain of non-inverting buffers and delay cells, and the cells
# that read the pins stand just outside the halo in front of them.
#
# The flow sources this script after the placement repair, again after the
# hold repair on the clock tree with ::bypass_taps_freeze set, and in every
# round of the routed timing ECO. The second call marks the pin nets
# dont_touch, so that the repair at global routing and the ECO put any hold
# delay ahead of the pin buffer, where the taps still see it. The ECO's call
# then finds nothing to move, and if it did its incremental routing follows.

set ::bypass_pin_pattern {^A_(BIST_)?(MEN|WEN|REN|ADDR\[\d+\]|DIN\[\d+\])$|^A_BIST_EN$}
set ::bypass_tolerance   30.0

# ------------------------------------------------------------------------------
# Net walks
# ------------------------------------------------------------------------------

set ::bypass_buffer_masters [dict create]

proc bypass_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::bypass_buffer_masters $master]} {
    set cell [get_lib_cells -quiet */$master]
    set buffer [expr {$cell ne "" && [[lindex $cell 0] is_buffer]}]
    dict set ::bypass_buffer_masters $master $buffer
  }
  return [dict get $::bypass_buffer_masters $master]
}

proc bypass_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc bypass_buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net ahead of every buffer in front of this one
proc bypass_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [bypass_driver $net]
    if {$driver eq "NULL" || ![bypass_is_buffer [$driver getInst]]} {
      return $net
    }
    set input [bypass_buffer_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  utl::error FLW 110 "buffer chain of over 64 cells ahead of net [$net getName]"
}

# The root and every net that its buffers drive
proc bypass_tree {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [bypass_is_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The pin nets are dont_touch after the clock tree, which odb also applies
# to connections, so the mark is lifted for the move.
proc bypass_move_tap {tap net} {
  set old_net [$tap getNet]
  set marks [list [$old_net isDoNotTouch] [$net isDoNotTouch]]
  $old_net setDoNotTouch 0
  $net setDoNotTouch 0
  $tap disconnect
  $tap connect $net
  $old_net setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
}

proc bypass_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# ==============================================================================
# Tap move
# ==============================================================================

# The work runs in a procedure of its own, since the flow sources this file
# in the scope of its other hook scripts.
proc bypass_taps {} {
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pin_offset [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
  set freeze     [expr {[info exists ::bypass_taps_freeze] && $::bypass_taps_freeze}]

  # ----------------------------------------------------------------------------
  # Macro pins and their taps
  # ----------------------------------------------------------------------------

  # Pins are grouped by wrapper and by the net at the head of their buffer
  # chain. A group holds several pins where one register drives them all,
  # such as the BIST background bit at every A_BIST_DIN pin of a macro.
  set groups    [dict create]
  set read_pins [dict create]
  set wrappers  {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set wrapper [regsub {\.u_macro$} [$macro getName] ""]
    lappend wrappers $wrapper
    set box [$macro getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![regexp $::bypass_pin_pattern [[$iterm getMTerm] getName]] || $net eq "NULL" \
            || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [bypass_driver $net]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [bypass_xy $iterm] x y
      if {$y < $centre_y} {
        set edge_y [expr {$y - $pin_offset - 4 * $row_height}]
      } else {
        set edge_y [expr {$y + $pin_offset + 3 * $row_height}]
      }
      dict lappend groups [list $wrapper [[bypass_root $net] getName]] [list $iterm $x $edge_y]
    }

    # The select gates that read A_DOUT are the first cells behind those
    # pins, so they go one row beyond the pin buffers, before the tree only.
    # Left where global placement put them, the legalizer pushed some of them
    # 60 um and more from their pins.
    if {!$freeze} {
      foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
          continue
        }
        lassign [bypass_xy $iterm] x y
        if {$y < $centre_y} {
          set edge_y [expr {$y - $pin_offset - 2 * $row_height}]
        } else {
          set edge_y [expr {$y + $pin_offset + $row_height}]
        }
        dict set read_pins $iterm [list $x $edge_y]
      }
    }
  }

  set tree_cache [dict create]
  set pin_nets   [dict create]
  set moved      [dict create]
  set moved_cells [dict create]
  set kept       [dict create]
  set untapped   [dict create]
  set extra      [dict create]
  foreach wrapper $wrappers {
    foreach count {moved kept untapped extra} {
      dict set $count $wrapper 0
    }
    if {[llength [get_cells -quiet $wrapper.u_read_select.*]] == 0} {
      utl::error FLW 111 "no read-select cells named $wrapper.u_read_select.*"
    }
  }

  # Smaller groups first, so that a tap of a larger group can aim at the pins
  # that the other inputs of its cell already read.
  set order [lsort -integer -index 1 [lmap key [dict keys $groups] {
    list $key [llength [dict get $groups $key]]
  }]]

  foreach entry $order {
    set key [lindex $entry 0]
    lassign $key wrapper root_name
    set pins [dict get $groups $key]
    if {![dict exists $tree_cache $root_name]} {
      dict set tree_cache $root_name [bypass_tree [$block findNet $root_name]]
    }

    # Taps of this wrapper anywhere in the tree, and the pin nets
    set taps {}
    foreach net [dict get $tree_cache $root_name] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $wrapper.u_read_select.* [[$iterm getInst] getName]]} {
          lappend taps $iterm
        }
      }
    }
    set pin_net_names [dict create]
    foreach pin $pins {
      dict set pin_net_names [[[lindex $pin 0] getNet] getName] 1
      dict set pin_nets [[[lindex $pin 0] getNet] getName] 1
    }

    # A tap already on a pin net stays, and marks that net's pins as seen.
    set open_taps {}
    set seen [dict create]
    foreach tap $taps {
      set name [[$tap getNet] getName]
      if {[dict exists $pin_net_names $name]} {
        dict set seen $name 1
        dict incr kept $wrapper
      } else {
        lappend open_taps $tap
      }
    }
    set open_pins {}
    foreach pin $pins {
      if {![dict exists $seen [[[lindex $pin 0] getNet] getName]]} {
        lappend open_pins $pin
      }
    }

    # Each open tap aims at the pins that its cell's other inputs read, or at
    # the cell itself, and takes the nearest open pin.
    set pairs {}
    foreach tap $open_taps {
      set xs {}
      set ys {}
      foreach other [[$tap getInst] getITerms] {
        if {$other eq $tap || ![$other isInputSignal] || [$other getNet] eq "NULL"} {
          continue
        }
        foreach load [[$other getNet] getITerms] {
          if {[[$load getInst] getName] eq "$wrapper.u_macro"} {
            lassign [bypass_xy $load] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        set aim_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set aim_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      } else {
        lassign [[$tap getInst] getLocation] aim_x aim_y
      }
      foreach pin $open_pins {
        lassign [bypass_xy [lindex $pin 0]] x y
        lappend pairs [list [expr {abs($x - $aim_x) + abs($y - $aim_y)}] $tap [lindex $pin 0]]
      }
    }
    set taken [dict create]
    set matched [dict create]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance tap pin
      if {[dict exists $taken $tap] || [dict exists $matched $pin]} {
        continue
      }
      dict set taken $tap 1
      dict set matched $pin 1
      if {[$tap getNet] ne [$pin getNet]} {
        bypass_move_tap $tap [$pin getNet]
        dict incr moved $wrapper
        dict set moved_cells [[$tap getInst] getName] 1
      }
    }

    # A port bit read by two cells leaves a tap over, which joins its nearest
    # pin. A pin without a tap is reported and left to the scan check.
    foreach tap $open_taps {
      if {[dict exists $taken $tap]} {
        continue
      }
      set best ""
      foreach pair [lsort -real -index 0 $pairs] {
        if {[lindex $pair 1] eq $tap} {
          set best [lindex $pair 2]
          break
        }
      }
      if {$best eq ""} {
        set best [lindex $pins 0 0]
      }
      if {[$tap getNet] ne [$best getNet]} {
        bypass_move_tap $tap [$best getNet]
        dict incr moved $wrapper
        dict set moved_cells [[$tap getInst] getName] 1
      }
      dict incr extra $wrapper
    }
    foreach pin $open_pins {
      if {![dict exists $matched [lindex $pin 0]]} {
        dict incr untapped $wrapper
        utl::warn FLW 112 "[[lindex $pin 0] getInst] [[[lindex $pin 0] getMTerm] getName]: no bypass tap behind its net"
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Bypass cells at the pin edge
  # ----------------------------------------------------------------------------

  # Each cell that reads a pin net goes three rows beyond the pin buffers, at
  # the mean of the pins it reads, unless it stands there already. One row
  # beyond, the legalizer pushed pin buffers and select gates up to 62 um from
  # their pins, over the 60 um of the floorplan check. Detailed
  # placement then legalizes it. Once the pin nets are dont_touch, only a cell
  # whose tap moved here goes, so that routed cells stay where they are.
  set edge_of $read_pins
  dict for {key pins} $groups {
    foreach pin $pins {
      lassign $pin iterm x edge_y
      dict set edge_of $iterm [list $x $edge_y]
    }
  }
  set tolerance [expr {round($::bypass_tolerance * $dbu)}]
  set placed [dict create]
  foreach wrapper $wrappers {
    dict set placed $wrapper 0
    foreach cell [get_cells $wrapper.u_read_select.*] {
      set inst [sta::sta_to_db_inst $cell]
      set xs {}
      set ys {}
      set frozen 0
      set select_gate 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[[$iterm getNet] isDoNotTouch]} {
          set frozen 1
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[dict exists $read_pins $load]} {
            set select_gate 1
          }
          if {[dict exists $edge_of $load]} {
            lassign [dict get $edge_of $load] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0 || ($frozen && ![dict exists $moved_cells [$inst getName]])} {
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      lassign [$inst getLocation] now_x now_y
      if {abs($now_x - $x) + abs($now_y - $y) > $tolerance || $select_gate} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict incr placed $wrapper
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Counts and freeze
  # ----------------------------------------------------------------------------

  foreach wrapper [lsort $wrappers] {
    utl::info FLW 113 [format "%-14s taps moved %3d, already on the pin net %3d, extra %d, pins without a tap %d, bypass cells placed %3d" \
      $wrapper [dict get $moved $wrapper] [dict get $kept $wrapper] [dict get $extra $wrapper] \
      [dict get $untapped $wrapper] [dict get $placed $wrapper]]
  }
  set total_moved  [tcl::mathop::+ {*}[dict values $moved]]
  set total_placed [tcl::mathop::+ {*}[dict values $placed]]
  set total_open   [tcl::mathop::+ {*}[dict values $untapped]]
  utl::info FLW 114 "bypass taps: $total_moved moved, $total_placed bypass cells placed, $total_open pins without a tap, [dict size $pin_nets] pin nets"

  if {$freeze} {
    foreach name [dict keys $pin_nets] {
      [$block findNet $name] setDoNotTouch 1
    }
    utl::info FLW 115 "[dict size $pin_nets] SRAM pin nets marked dont_touch"
  }
}

bypass_taps
