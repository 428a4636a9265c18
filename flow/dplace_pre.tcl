# Region release before detailed placement of mob

# Take the placement regions off once global placement has used them
# The fill-stage boxes end off the site grid, so legal cells at their ends would fail the region check (DPL-0033).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  set count [llength [$group getInsts]]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  utl::info FLW 1060 "Released $count cells of group [$group getName] before detailed placement."
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
