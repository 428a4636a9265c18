# ECO revision layout of mob

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MOB_FLOW)/plan.tcl
source $::env(MOB_FLOW)/cts_hold.tcl
source $::env(MOB_FLOW)/eco_route.tcl
source $::env(MOB_FLOW)/eco_release.tcl

# Load the routed base database with its extracted parasitics at each corner
set source $::env(MOB_ECO_BASE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}

# Read the constraints again on the routed tree, as the base's ECO stage does
# The base's final SDC holds the port budgets' reference register as the tree step chose it from estimates; resolved
# again here, the budgets count from the routed mean arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(MOB_FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

source $::env(MOB_FLOW)/mob_eco_report.tcl

# Placement and pins of every instance, to find what the change touched
proc mob_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

mob_fold_slack before
mob_report_corners before

# Set up the global route
# The global router gets the layer adjustments of the global-route stage, as in the repair of the base.
remove_fillers
set before [mob_snapshot]
foreach {layer adjustment} $::env(MOB_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set incremental [expr {$::env(MOB_ECO_GLOBAL_ROUTE) eq "incremental"}]
if {!$incremental && $::env(MOB_ECO_GLOBAL_ROUTE) ne "full"} {
  utl::error FLW 979 "MOB_ECO_GLOBAL_ROUTE is '$::env(MOB_ECO_GLOBAL_ROUTE)', not full or incremental."
}
if {$incremental} {
  global_route -start_incremental
}

# Net of a patch reference: a base net by name, a new net, or the net on a base pin or port
proc mob_patch_net {reference} {
  set block [ord::get_db_block]
  if {[regexp {^@port/(.+)$} $reference -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 971 "Port $port of the patch has no net in the base database."
    }
    return [$bterm getNet]
  }
  if {[regexp {^@(.+)/([^/]+)$} $reference -> name pin]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 972 "Pin $name/$pin of the patch has no net in the base database."
    }
    return [[$inst findITerm $pin] getNet]
  }
  set net [$block findNet $reference]
  if {$net eq "NULL"} {
    utl::error FLW 973 "Net $reference of the patch is not in the base database."
  }
  return $net
}

# Apply the patch
# New flops become scan flops of the same drive, as the flow's own swap makes them.
set patch [open $::env(MOB_ECO_PATCH)]
set added {}
set registers {}
set clocks [dict create]
set removals {}
set swept_nets {}
set reconnected 0
set number 0
while {[gets $patch line] >= 0} {
  incr number
  set words [split [string trim $line]]
  if {[llength $words] == 0 || [string index $line 0] eq "#"} continue
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    register - cell {
      lassign $words kind name master
      if {$kind eq "register"} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
          utl::error FLW 974 "Patch line $number: flop $name is $master, which has no scan twin here."
        }
        set master SDFHx${drive}_ASAP7_75t_$flavour
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        utl::error FLW 975 "Patch line $number: cannot create $name of $master."
      }
      lappend added $inst
      if {$kind eq "register"} {
        lappend registers $inst
      }
    }
    connect {
      lassign $words kind name pin reference
      [[$block findInst $name] findITerm $pin] connect [mob_patch_net $reference]
    }
    clock {
      lassign $words kind name pin reference
      dict set clocks $name [list $pin [mob_patch_net $reference]]
    }
    reconnect {
      lassign $words kind name pin reference
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 976 "Patch line $number: pin $name/$pin is not in the base database."
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend swept_nets [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect [mob_patch_net $reference]
      incr reconnected
    }
    remove {
      lappend removals [lindex $words 1]
    }
    cut {
      if {[llength $words] == 4 && [lindex $words 3] ne "inverted" || [llength $words] > 4} {
        utl::error FLW 978 "Patch line $number: cannot read '$line'."
      }
      mob_patch_net [lindex $words 1]
    }
    default {
      utl::error FLW 977 "Patch line $number: cannot read '$line'."
    }
  }
}
close $patch
puts "ECO: patch gave [llength $added] cells, [llength $registers] of them flops, and $reconnected pins reconnected"

# Sweep the base logic left without loads
# Buffers that repair put on the old nets go with it, so more cells can go than the patch names.
proc mob_is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]}]
}
proc mob_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
# A cell that repair took out of the base layout is no longer there to remove
set removed 0
set absent 0
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr absent
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend swept_nets [$iterm getNet]
    }
  }
}
while {[llength $swept_nets]} {
  set net [lindex $swept_nets end]
  set swept_nets [lrange $swept_nets 0 end-1]
  if {[mob_has_loads $net] || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![mob_is_sweepable $inst]} continue
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [mob_has_loads [$output getNet]]} {
        set live 1
      }
    }
    if {$live} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend swept_nets [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    break
  }
}
foreach name $removals {
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 979 "Cell $name that the patch removes still drives loads in the base database."
  }
}
puts "ECO: swept $removed cells; the patch names [llength $removals], $absent of which the base layout no longer has"

# Place new cells at the centre of the placed cells they connect to
# Clock and scan enable nets are left out, since they reach across the block. The new flops go last, and a port
# pulls one only when no placed cell connects to it: the snoop mask flops load from the st_mask ports, and placed by
# those they sat at the north-west corner (eco-5). This places them only to pick their clock leaf below.
proc mob_centre {inst {with_ports 1}} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
    if {!$with_ports} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
        incr count
      }
    }
  }
  if {$count == 0} {
    return [expr {$with_ports ? {} : [mob_centre $inst 1]}]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc mob_place_rounds {unplaced with_ports} {
  for {set round 0} {$round < 10 && [llength $unplaced]} {incr round} {
    set waiting {}
    foreach inst $unplaced {
      set centre [mob_centre $inst $with_ports]
      if {$centre eq {}} {
        lappend waiting $inst
        continue
      }
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
  }
  return $unplaced
}
set others {}
foreach inst $added {
  if {[lsearch -exact $registers $inst] < 0} {
    lappend others $inst
  }
}
set unplaced [mob_place_rounds $others 1]
set unplaced [mob_place_rounds [concat $registers $unplaced] 0]
if {[llength $unplaced]} {
  utl::error FLW 980 "[llength $unplaced] new cells connect to no placed cell, first [[lindex $unplaced 0] getName]."
}

# Clock leaves below a clock net: every net that feeds flop clock pins, through the tree's buffers and inverters
proc mob_clock_leaves {net} {
  set leaves [dict create]
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend leaves [$current getName] $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

# Scan pin that a flop's output feeds next in its chain, past hold buffers
proc mob_scan_successor {flop} {
  set stack [list [[$flop findITerm QN] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match scan_out_buffer* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

# Clock each new flop from the leaf of its nearest flop under the same clock, and put it behind that flop in its chain
# The flop is then placed at that neighbour. Left at the centre of its loads it sat 63 to 135 um from its leaf, and
# the leaf's routed branch to it gave 856 ps of clock slew and a pulse-width miss (route-17).
set restitched 0
foreach inst $registers {
  set name [$inst getName]
  if {![dict exists $clocks $name]} {
    utl::error FLW 981 "New flop $name has no clock in the patch."
  }
  lassign [dict get $clocks $name] pin source
  lassign [$inst getLocation] x y
  set best {}
  dict for {leaf flops} [mob_clock_leaves $source] {
    foreach flop $flops {
      if {[lsearch -exact $registers $flop] >= 0} continue
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      set successor [mob_scan_successor $flop]
      if {$successor eq "NULL"} continue
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $flop $leaf $successor]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 982 "No stitched flop is clocked from [$source getName] for new flop $name."
  }
  lassign $best distance flop leaf successor
  [$inst findITerm $pin] connect [$block findNet $leaf]
  $inst setLocation {*}[$flop getLocation]
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  set chain [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $chain
  $successor connect [[$inst findITerm QN] getNet]
  incr restitched
  puts [format "ECO: %s on leaf %s, behind %s in its chain (%.1f um away)" $name $leaf [$flop getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Repair slew and hold only when few pins need it, as the repair of the base does
set electrical_pins [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_pins <= $::env(MOB_ECO_ELECTRICAL_MAX_PINS)} {
  repair_design -verbose
} else {
  puts "ECO: $electrical_pins pins over the slew or capacitance limit, over the bound of\
    $::env(MOB_ECO_ELECTRICAL_MAX_PINS), so they are not repaired"
}
set hold_pins {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -slack_max $::env(MOB_HOLD_MEND_MARGIN) \
      -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
    dict set hold_pins [get_full_name [$path pin]] 1
  }
}
if {[dict size $hold_pins] <= $::env(MOB_ECO_HOLD_MAX_PINS)} {
  mob_mend_hold_rounds $::env(MOB_HOLD_CELL) $::env(MOB_HOLD_MEND_MARGIN) 3 {}
} else {
  puts "ECO: [dict size $hold_pins] pins below a hold slack of $::env(MOB_HOLD_MEND_MARGIN) ps, over the bound of\
    $::env(MOB_ECO_HOLD_MAX_PINS), so hold is mended only at the new flops"
}

# Buffer the nets at the new cells' pins, with every other net held
# The snoop masks and the byte-check enable each reach every compare of a bank or of both, up to 77 fF on one flop
# output with no buffer (route-17), while a repair of the whole block would put cells into the fill strips under
# the held route. The new nets have no extracted parasitics, so the whole block is estimated from placement here.
estimate_parasitics -placement
set new_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE}} {
      dict set new_nets [$net getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}
puts "ECO: [dict size $new_nets] nets at new cells repaired alone, [expr {[llength [$block getInsts]] - $cells_before}]\
  cells added"

# Mend hold at the new flops and at the scan inputs behind them in any case
# The new snoop mask flops load straight from the st_mask ports, which the base reaches only through hold buffers.
set new_endpoints {}
foreach inst $registers {
  foreach pin_name {D SI} {
    lappend new_endpoints [sta::find_pin "[$inst getName]/$pin_name"]
  }
  set successor [mob_scan_successor $inst]
  if {$successor ne "NULL"} {
    lappend new_endpoints [sta::find_pin "[[$successor getInst] getName]/[[$successor getMTerm] getName]"]
  }
}
if {[llength $new_endpoints]} {
  mob_mend_hold_rounds $::env(MOB_PORT_HOLD_CELL) $::env(MOB_HOLD_MEND_MARGIN) 3 {estimate_parasitics -placement} \
    [list -to $new_endpoints]
}

# Legalize new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  lassign [dict get $before $name] master location
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count what changed, and take the wires off every net whose pins changed
set touched [dict create]
set after [mob_snapshot]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    dict incr counts added
  } elseif {[dict get $before $name] ne $state} {
    lassign [dict get $before $name] master location
    if {$master ne [lindex $state 0]} {
      dict incr counts resized
    }
    if {$location ne [lindex $state 1]} {
      dict incr counts moved
    }
  } else {
    continue
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict incr counts removed
  }
}
set touched [mob_touched_nets $before $after]

# Release the routed nets that pass over new, resized or moved cells
# Held, their M1 and M2 wires left the new cells' pins little access, and the held route shorted to them (route-17:
# 306 markers, 75 shorts in LVS). Their wires come off with those of the touched nets, so both routes take them again.
if {$::env(MOB_ECO_RELEASE_HALO) ne ""} {
  lassign [mob_release_over_changed $before $after $touched $::env(MOB_ECO_RELEASE_HALO)] touched released cells
  puts "ECO: $released routed nets over $cells new or changed cells released"
}
set rerouted 0
set empty {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend empty $net
    continue
  }
  incr rerouted
}

# Keep the patched, unrouted netlist for the logic checks, which need no routes
orfs_write_db $::env(RESULTS_DIR)/6_0_mob_eco_placed.odb

# Stop here when only the logic checks are wanted
# The slack then comes from placement estimates, since the new nets have no routes and no extracted parasitics.
if {[env_var_exists_and_non_empty MOB_ECO_LAST_STEP] && $::env(MOB_ECO_LAST_STEP) eq "place"} {
  estimate_parasitics -placement
  mob_fold_slack placed
  mob_report_corners placed
  puts [format "ECO figures at placement: cells added %d, removed %d, resized %d, moved %d; nets touched %d;\
    %d flops restitched; whole stage %.1f min" [dict get $counts added] [dict get $counts removed] \
    [dict get $counts resized] [dict get $counts moved] $rerouted $restitched \
    [expr {([clock seconds] - $started) / 60.0}]]
  puts "ECO placed database written to $::env(RESULTS_DIR)/6_0_mob_eco_placed.odb"
  exit
}

# Global route
# Nets that the sweep emptied go only after an incremental route has closed, which still holds them.
set global_started [clock seconds]
if {$incremental} {
  global_route -end_incremental
  foreach net $empty {
    odb::dbNet_destroy $net
  }
} else {
  foreach net $empty {
    odb::dbNet_destroy $net
  }
  # The base's routed wires hold most of the capacity, so a few GCells may end over it: on route-11's base the new
  # nets' route ended with 4 overflows in 571 nets (eco-6). Their guides stand, and the detailed router clears the
  # overflow locally.
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
}
puts [format "ECO: %s global route took %.1f min" $::env(MOB_ECO_GLOBAL_ROUTE) \
  [expr {([clock seconds] - $global_started) / 60.0}]]

# Route the changes, fill, extract and write the database, in a process of its own (flow/mob_eco_tail.tcl)
mob_finish_in_child 6_0_mob_eco $::env(MOB_FLOW)/mob_eco_tail.tcl {touched counts rerouted restitched started}
