source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane fences
# the placer keeps every other cell out of a fence, so cells that repair adds later are
# taken into the fence of the cells that they serve before each legalization
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells [list [string map {\\ {}} [$inst getName]] $inst]
  }
}
foreach entry $plan_regions {
  lassign $entry unit box
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set members 0
  foreach cell $cells {
    lassign $cell name inst
    if {[string first "$unit." $name] == 0} {
      $region addInst $inst
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 721 "region $unit holds no cell"
  }
  utl::info FLW 722 "region $unit holds $members cells"
}

# spine ends
# ingest and the register side of the handover stay by their pins, in fences that other cells
# may share
foreach entry $plan_pinned {
  lassign $entry name box units
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set members 0
  foreach cell $cells {
    lassign $cell cell_name inst
    foreach unit $units {
      if {[string first "$unit." $cell_name] == 0} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 723 "region $name holds no cell"
  }
  utl::info FLW 724 "region $name holds $members cells"
}
