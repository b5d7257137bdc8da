# the registers held beside the slices are released after global placement, so that
# legalization and repair can move and size them
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst fxagg_boundary] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "boundary: $released registers released"
