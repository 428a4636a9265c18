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

# Open chain 3 at its first flop, behind the scan input's buffer
set nets [list [[$block findBTerm "scan_in\[3\]"] getNet]]
foreach iterm [[lindex $nets 0] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A"} {
    lappend nets [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    }
  }
}

# Leave one clock gate's test enable open
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}

# Move a load port pin to the east edge and the clock pin to the top of the west edge
set die [$block getDieArea]
foreach {name x y} [list ld0_valid [$die xMax] [expr {[$die yMax] / 2}] clk [$die xMin] [expr {[$die yMax] - 2000}]] {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set layer [[lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0] getTechLayer]
  place_pin -pin_name $name -layer [$layer getName] -location [list [mob_um $x] [mob_um $y]] \
    -pin_size [list [mob_um [$box dx]] [mob_um [$box dy]]] -force_to_die_boundary
}
