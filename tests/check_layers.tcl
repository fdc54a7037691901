# ==============================================================================
# check_layers.tcl   Signal routing layers of the final database
# ==============================================================================

# Signals are routed on Metal1 to Metal5 only. Every wire, via and special
# wire of a signal or clock net must lie on Metal5 or below. The only signal
# shapes allowed above are the ports' pins on the bond pads, which the pad
# ring puts on TopMetal2 by construction.
#
#   CHECK_ODB=build/.../6_final.odb openroad -exit -no_init tests/check_layers.tcl
#
# CHECK_TOP_LAYER (default Metal5) may be set lower to see the check fail.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "CHECK FAIL: no database (CHECK_ODB)"
  exit 1
}
set top_name Metal5
if {[info exists ::env(CHECK_TOP_LAYER)]} {
  set top_name $::env(CHECK_TOP_LAYER)
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top   [$tech findLayer $top_name]
if {$top eq "NULL"} {
  puts "CHECK FAIL: no layer $top_name"
  exit 1
}
set top_level [$top getRoutingLevel]

proc above {layer} {
  global top_level
  if {$layer eq "NULL"} {
    return 0
  }
  if {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    return [expr {$below ne "NULL" && [$below getRoutingLevel] >= $top_level}]
  }
  return [expr {[$layer getRoutingLevel] > $top_level}]
}

# ------------------------------------------------------------------------------
# Bond pads
# ------------------------------------------------------------------------------

set bond_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    lappend bond_boxes [$inst getBBox]
  }
}
proc on_bond_pad {box} {
  global bond_boxes
  foreach bond $bond_boxes {
    if {[$box xMin] >= [$bond xMin] && [$box xMax] <= [$bond xMax] &&
        [$box yMin] >= [$bond yMin] && [$box yMax] <= [$bond yMax]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Wires, special wires and port pins of signal nets
# ------------------------------------------------------------------------------

set decoder [odb::dbWireDecoder]
set nets 0
set shapes 0
set wires_above 0
set pins_on_pads 0
set pins_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # The decoder gives each path, point and via in turn; after a via its
    # layer is the via's upper layer.
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer eq "NULL"} {
        continue
      }
      incr shapes
      if {[above $layer]} {
        incr wires_above
        if {$wires_above <= 5} {
          fail "[$net getName] has a wire or via on [$layer getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[above [$box getTechLayer]]} {
        incr wires_above
        if {$wires_above <= 5} {
          fail "[$net getName] has a special wire on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {![above [$box getTechLayer]]} {
          continue
        }
        if {[on_bond_pad $box]} {
          incr pins_on_pads
        } else {
          incr pins_above
          fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName] off the bond pads"
        }
      }
    }
  }
}

if {$nets == 0 || $shapes == 0} {
  fail "no routed signal net in the database"
}
puts "$nets signal nets, $shapes wire shapes, $wires_above above $top_name"
if {$wires_above == 0} {
  pass "no signal wire or via above $top_name"
} elseif {$wires_above > 5} {
  fail "and [expr {$wires_above - 5}] more wire shapes above $top_name"
}
pass "$pins_on_pads port pins above $top_name, all on bond pads"

if {$failures > 0} {
  puts "CHECK FAIL ($failures)"
  exit 1
}
puts "CHECK PASS"
