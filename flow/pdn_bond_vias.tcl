# ==============================================================================
# pdn_bond_vias.tcl   No supply vias under the bond pads (POST_PDN_TCL)
# ==============================================================================

# The pad strap grid joins every overlap of TopMetal1 and TopMetal2 on a
# supply net, and so also filled each supply bond pad with a 70 um TopVia2
# array, which the kit's rules forbid under the pad opening (Pad.kR, and
# Pad.gR on its enclosure; 10,092 and 1,482 markers in run route-1). The bond
# pad reaches its pad cell through the pad's own metal, so those vias carry
# no current of the grid and are removed here. The hook is sourced inside a
# procedure, so the list shared with the procedure below is global.
set block [ord::get_db_block]

set ::bond_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    lappend ::bond_boxes [$inst getBBox]
  }
}
if {[llength $::bond_boxes] != 73} {
  utl::error FLW 60 "[llength $::bond_boxes] bond pads found, 73 expected"
}

proc touches_bond_pad {box} {
  foreach bond $::bond_boxes {
    if {[$box xMax] > [$bond xMin] && [$box xMin] < [$bond xMax] &&
        [$box yMax] > [$bond yMin] && [$box yMin] < [$bond yMax]} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [touches_bond_pad $sbox]} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
utl::info FLW 61 "$removed supply vias removed from the bond pads"
