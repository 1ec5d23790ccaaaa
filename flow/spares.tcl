source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# plan
set kinds {}
set grids {}
set handle [open $::env(FLOW_DIR)/spares.txt]
foreach line [split [read $handle] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    kind { dict lappend kinds [lindex $words 1] [lrange $words 2 4] }
    grid { dict set grids [lindex $words 1] [lrange $words 2 3] }
    tie { lassign [lrange $words 1 2] tie_cell tie_pins }
  }
}
close $handle

# cluster centres
# an even grid over each row of lane fences, four columns in each fence, and over the
# spine; the columns share one pitch across the 20 um channels between fences, so the
# logic that stands in a channel is no farther from a cluster than logic inside a fence
# (a grid on each fence alone left register port cells in the northern channel at 182 um);
# the legalizer takes the cells of a centre on a memory or its halo to the nearest free
# sites, which for the score table are in the channel between the spine and the southern lanes
set centres {}
foreach entry $plan_regions {
  lassign $entry unit box
  regexp {g_lane\[(\d+)\]} $unit -> lane
  set row_left [lindex $box 0]
  set row_right [lindex $box 2]
  set fences 0
  set before 0
  foreach other $plan_regions {
    set other_box [lindex $other 1]
    if {[lindex $other_box 1] != [lindex $box 1]} {
      continue
    }
    set row_left [expr {min($row_left, [lindex $other_box 0])}]
    set row_right [expr {max($row_right, [lindex $other_box 2])}]
    incr fences
    if {[lindex $other_box 0] < [lindex $box 0]} {
      incr before
    }
  }
  lappend centres [list lane$lane lane $box [list $row_left $row_right $fences $before]]
}
lappend centres [list spine spine $plan_spine {}]

# clusters
# inputs go to tie cells of the cluster, a new one after every few pins, so a fix that cuts
# one pin loose leaves the others tied; the flip-flops' clock pins are tied as well, so they
# join no clock tree, and they were never in a scan chain, which was stitched at global
# placement; outputs stay open
set spares {}
foreach entry $centres {
  lassign $entry region plan box lane_row
  lassign $box left bottom right top
  lassign [dict get $grids $plan] columns rows
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {$lane_row eq ""} {
        set x [expr {round(($left + ($column + 0.5) * ($right - $left) / $columns) * $dbu)}]
      } else {
        lassign $lane_row row_left row_right fences before
        set pitch [expr {($row_right - $row_left) / ($fences * $columns)}]
        set x [expr {round(($row_left + ($before * $columns + $column + 0.5) * $pitch) * $dbu)}]
      }
      set y [expr {round(($bottom + ($row + 0.5) * ($top - $bottom) / $rows) * $dbu)}]
      set cluster spare_${region}_${column}_${row}
      set ties 0
      set tied $tie_pins
      foreach kind [dict get $kinds $plan] {
        lassign $kind name cell count
        for {set index 0} {$index < $count} {incr index} {
          set spare [odb::dbInst_create $block [$db findMaster $cell] ${cluster}_${name}_$index]
          $spare setLocation $x $y
          $spare setPlacementStatus PLACED
          lappend spares $spare
          foreach term [$spare getITerms] {
            if {![$term isInputSignal]} {
              continue
            }
            if {$tied == $tie_pins} {
              set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${cluster}_tie_$ties]
              set tie_net [odb::dbNet_create $block ${cluster}_tie_net_$ties]
              $tie setLocation $x $y
              $tie setPlacementStatus PLACED
              foreach output [$tie getITerms] {
                if {[$output isOutputSignal]} {
                  $output connect $tie_net
                }
              }
              lappend spares $tie
              incr ties
              set tied 0
            }
            $term connect $tie_net
            incr tied
          }
        }
      }
    }
  }
}
global_connect

# legal places, held from here on
# the placed cells are locked while the spares are legalized, so the spares take free sites
# and no logic cell moves for them; dont_touch keeps the repairs off the spares, and a firm
# place keeps every later legalization from moving them
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set count 0
foreach spare $spares {
  set_dont_touch [get_cells [$spare getName]]
  $spare setPlacementStatus FIRM
  if {![string match *_tie_* [$spare getName]]} {
    incr count
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
utl::info FLW 781 "spare cells: $count, with [expr {[llength $spares] - $count}] tie cells"
