# repair straps
# where Metal5 straps of a net reach no TopMetal1 strap of their own, the grid generator adds
# a short TopMetal1 strap, and with it a pin shape that the release's abstract does not have.
# the Metal4 rail feeds make this happen west of the event buffer; those Metal5 straps are
# fed through the Metal4 strap, so the added strap, its vias and its pin shape are removed
set block [ord::get_db_block]
set die [$block getDieArea]
set bottom [$die yMin]
set top [$die yMax]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set short {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMin] > $bottom || [$box yMax] < $top} {
        lappend short [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  foreach span $short {
    lassign $span x1 x2 y1 y2
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          odb::dbSBox_destroy $box
        }
      }
    }
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] == $x1 && [$box xMax] == $x2 && [$box yMin] == $y1 && [$box yMax] == $y2} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
puts "repair straps removed: $removed"
