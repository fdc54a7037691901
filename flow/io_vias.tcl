# ==============================================================================
# io_vias.tcl   No supply vias of the grid inside the pad ring's cells
# ==============================================================================

# Sourced after each pdngen: as POST_PDN_TCL and by hotspot_straps.tcl. A grid built
# with -existing joins every pair of overlapping shapes of one net on the
# layers that add_pdn_connect names, and the pad ring's instance pins count
# as such shapes: the supply pads' bands and the supply bond pads hold their
# net on Metal2 to TopMetal2 at once. pdngen then lays its own via arrays
# (Via4, TopVia1 and TopVia2 at its own pitch) over the cells' drawn via
# arrays, and the two together break the kit's cut width and space rules
# (V4.a, V4.b, TV1.a, TV1.b, TV2.a, TV2.b) inside the cells. Those cells are
# joined inside already, so every grid via that lies wholly inside a pad,
# bond pad, corner or I/O filler is removed. A via that only partly enters a
# pad joins the project's own straps and is kept; make pad_ring_drc checks
# the ring with the kit's decks.

proc io_ring_cell {master} {
  set name [$master getName]
  return [expr {[$master isPad] || [string match bondpad* $name] ||
                [string match sg13g2_Corner* $name] || [string match sg13g2_Filler* $name]}]
}

proc remove_io_cell_vias {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[io_ring_cell [$inst getMaster]]} {
      set box [$inst getBBox]
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set removed 0
  set kept 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
        foreach cell $cells {
          lassign $cell c1 d1 c2 d2
          if {$x1 >= $c2 || $c1 >= $x2 || $y1 >= $d2 || $d1 >= $y2} { continue }
          if {$x1 >= $c1 && $x2 <= $c2 && $y1 >= $d1 && $y2 <= $d2} {
            odb::dbSBox_destroy $box
            incr removed
          } else {
            incr kept
          }
          break
        }
      }
    }
  }
  utl::info FLW 128 "Grid vias inside pad ring cells: $removed removed, $kept partly inside kept"
  return $removed
}

remove_io_cell_vias
