set block [ord::get_db_block]

# the fence that holds each memory, for the tie cells and buffers at its pins
set memory_fence {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set memory [$inst getBBox]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$memory xMin] >= [$box xMin] && [$memory xMax] <= [$box xMax]
          && [$memory yMin] >= [$box yMin] && [$memory yMax] <= [$box yMax]} {
        dict set memory_fence $inst $region
      }
    }
  }
}

# cells outside the fences whose loads lie in a single lane join its fence
# the broadcast leaves of the sequencer, and the buffers and tie cells that repair adds, belong
# to no region, and the placer would otherwise push them out of the lane whose nets they drive
# clock, reset and scan enable trees, and the scan chain, say nothing of where a cell belongs
set wide 32
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set regions {}
  set neighbours 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > $wide} {
      continue
    }
    foreach other $others {
      set cell [$other getInst]
      if {$cell eq $inst || [[$other getMTerm] getName] eq "SCD"} {
        continue
      }
      incr neighbours
      set region [$cell getRegion]
      if {[dict exists $memory_fence $cell]} {
        set region [dict get $memory_fence $cell]
      }
      if {$region ne "NULL"} {
        dict incr regions [$region getName]
      }
    }
  }
  if {[dict size $regions] != 1} {
    continue
  }
  set name [lindex [dict keys $regions] 0]
  if {2 * [dict get $regions $name] >= $neighbours} {
    [$block findRegion $name] addInst $inst
    incr adopted
  }
}
utl::info FLW 731 "$adopted cells join the fence of the lane that they serve"
