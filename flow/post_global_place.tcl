source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# release the spine-end fences
# they hold ingest, the handover and the register file by their pins through global placement,
# but the legalizer keeps every other cell out of a fence, and the reset buffers that repair
# adds there then stood outside, far from their loads (recovery at -1.6 ns after placement)
foreach entry $plan_pinned {
  set region [$block findRegion [lindex $entry 0]]
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

source $::env(FLOW_DIR)/release_tree.tcl
source $::env(FLOW_DIR)/adopt_cells.tcl
