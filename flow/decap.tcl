set block [ord::get_db_block]
set db [ord::get_db]

# decap in the free sites before detailed routing
# the placer takes decap cells for fill cells, so they are placed firm, and no later
# legalization moves them
# every run of free sites keeps its first sites free beside the cell on its left, for the hold
# repair after routing, antenna diodes and later fixes, and the rest takes the widest decap
# cells that fit; runs too short for a reserve and one cell stay free
set reserve $::env(DECAP_RESERVE_SITES)
set masters {}
foreach name $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  lappend masters [list $master [expr {[$master getWidth]}]]
}
set masters [lsort -integer -decreasing -index 1 $masters]
set narrowest [lindex $masters end 1]

# taken spans of each row
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# free runs, filled from their right-hand end
set placed 0
foreach row [$block getRows] {
  set site [[$row getSite] getWidth]
  set y [lindex [$row getOrigin] 1]
  set row_box [$row getBBox]
  set start [$row_box xMin]
  set end [$row_box xMax]
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  lappend spans [list $end $end]
  set cursor $start
  foreach span $spans {
    lassign $span left right
    if {$right <= $start || $left >= $end + 1} {
      continue
    }
    set left [expr {min($left, $end)}]
    set free [expr {($left - $cursor) / $site}]
    if {$free >= $reserve + $narrowest / $site} {
      set x [expr {$cursor + $reserve * $site}]
      foreach entry $masters {
        lassign $entry master width
        while {$x + $width <= $left} {
          set cell [odb::dbInst_create $block $master decap_$placed]
          $cell setOrient [$row getOrient]
          $cell setLocation $x $y
          $cell setPlacementStatus FIRM
          set x [expr {$x + $width}]
          incr placed
        }
      }
    }
    set cursor [expr {max($cursor, $right)}]
  }
}
global_connect
utl::info FLW 791 "decap cells: $placed placed, $reserve sites kept free at the start of every run"
check_placement -verbose
