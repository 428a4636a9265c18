# Clock tree preparation of mob

source $::env(MOB_FLOW)/plan.tcl
source $::env(MOB_FLOW)/query.tcl

set block [ord::get_db_block]

# Estimate clock wires on the tree's own layer
# The platform's clock estimate is 51 ohm/um, against 19 ohm/um on M5.
set_wire_rc -clock -layer $::env(MOB_CLOCK_LAYER)

# Take the SRAM clock pins off the clock net
# Left on it, the tree builder puts the macros on a macro tree of their own that runs ahead of the registers.
# cts_post.tcl joins them to the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set ::mob_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::mob_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
utl::info FLW 1001 "Took [llength $::mob_sram_clock_pins] SRAM clock pins off net [$clock_net getName]."
if {[llength $::mob_sram_clock_pins] != 22} {
  utl::error FLW 1002 "Expected 22 SRAM clock pins on clk (16 ways, 3 data copies with two each)."
}

# Upsize clock gates with a wide fan-out
# A gate's registers can lie far apart, and the tree below it then starts with a long net from the gate itself. In
# the first full pass an ICGx1 drove 52 registers over 226 um of wire, and its branch came 150 ps late.
set upsized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_(.*)$} $master_name -> flavour]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
    incr sinks
  }
  if {!$sinks} continue
  set span [mob_um [expr {$x_max - $x_min + $y_max - $y_min}]]
  if {$sinks <= $::env(MOB_GATE_MAX_SINKS) && $span <= $::env(MOB_GATE_MAX_SPAN)} continue
  $inst swapMaster [[ord::get_db] findMaster $::env(MOB_GATE_WIDE_CELL)_ASAP7_75t_$flavour]
  incr upsized
}
utl::info FLW 1005 "Upsized $upsized clock gates to $::env(MOB_GATE_WIDE_CELL)."

# Find the legal row point nearest a location
proc mob_nearest_row_point {x y} {
  set best {}
  set best_distance inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [$row getSpacing]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [mob_dbu 2.0])}]
    set row_x [expr {[$box xMin] + $site * (($row_x - [$box xMin]) / $site)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x [$box yMin]]
    }
  }
  return $best
}

# Drive the tree from a root buffer at the die centre
# The clk pin sits in the middle of the west edge, so the tree below the buffer starts from the centre of the
# sinks. The centre itself lies in the corridor between the banks, which has no rows, so the buffer takes the
# nearest row site.
set die [$block getDieArea]
lassign [mob_nearest_row_point [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]] root_x root_y
insert_buffer -net clk -buffer_cell $::env(MOB_CLOCK_ROOT_CELL) \
  -location [list [mob_um $root_x] [mob_um $root_y]] -buffer_name clk_root -net_name clk_root
set root_pins [[[$block findBTerm clk] getNet] getITerms]
if {[llength $root_pins] != 1} {
  utl::error FLW 1004 "The clk port drives [llength $root_pins] pins after the root buffer went in, expected 1."
}
set root [[lindex $root_pins 0] getInst]
utl::info FLW 1003 [format "Clock root buffer %s at (%.2f, %.2f) um" \
  [[$root getMaster] getName] [mob_um $root_x] [mob_um $root_y]]
