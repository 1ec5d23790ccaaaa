# drop the fences
# the tree and the repairs after it add buffers that belong to no unit, and the legalizer
# keeps them out of every fence, exclusive or not, so leaf buffers stood on the fence edges
# up to 300 um from their registers; the placed cells stay where the fences put them
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

