# Floorplan damage for the negative check

set block [ord::get_db_block]

# Stack way 0 of the first bank on way 1
set ways [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? [$inst getName] : [continue]}}]]
set moved [$block findInst [lindex $ways 0]]
set target [[$block findInst [lindex $ways 1]] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [$target xMin] [expr {[$target yMin] + 1000}]

# Turn the third data copy to face the cluster
set copy [$block findInst [lindex [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [$inst getName] : [continue]}}]] 2]]
$copy setPlacementStatus PLACED
$copy setOrient R0

# Open chain 3 at its first flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
