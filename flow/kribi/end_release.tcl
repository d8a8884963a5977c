# ==============================================================================
# end_release.tcl : take the end fences away after global placement
# ==============================================================================
# Repair and the clock tree add buffers that join no group, and a fence would
# push them out of the ends. The units keep the places that global placement
# gave them inside the fences.

set block [ord::get_db_block]

foreach end {west_end east_end} {
  set group [$block findGroup $end]
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
  }
  set region [$block findRegion $end]
  if {$region eq "NULL"} {
    utl::error FLW 937 "no fence $end to release"
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 938 "end fences released"
