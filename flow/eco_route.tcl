# Detailed routing of an ECO on a routed database, with the untouched nets held
#
# The detailed router reads only guides: on a routed database it assigns tracks to every net again and goes over the
# whole block, which took as long as the first detailed route (route-17: 17,003 markers after iteration 0 of the base
# ECO stage, about 20 minutes an iteration at 14 threads). Here every routed net that the ECO did not touch is held
# for the time of the route: its routed shapes are copied into a special wire and the net is made special, so that
# the router takes them as fixed shapes and routes only the nets whose wires the ECO took off. Its own wire is
# detached meanwhile, since the router destroys every regular wire that it does not write back, and its guides are
# taken off, since the router stops with DRT-0218 on guides of a special net. The router runs on the access points
# that the database holds (-no_pin_access): its own pin access leaves the pins of held nets without one in the
# database and stops with DRT-0300 when it writes them back. Afterwards the copies are removed, the wires attached
# again and the nets made regular, with their guides back.
#
# Encoding the held wires as FIXED regular wires in place of special ones was tried on route-17's final database with
# 300 nets taken off: the router read them, but iteration 0 took 15.7 minutes at 14 threads and left 2,070 markers,
# against about 4 minutes and 924 markers held as special wires.

# Patches (RECT statements) of each net's routing, read from a DEF of the block, in database units. The wire path
# iterator gives the segments and vias of a wire but not its patches.
proc mob_wire_patches {block} {
  set def_file [file join $::env(RESULTS_DIR) mob_eco_route_held.def]
  write_def $def_file
  if {[$block getDbUnitsPerMicron] != [$block getDefUnits]} {
    utl::error FLW 983 "DEF units differ from database units."
  }
  set patches [dict create]
  set channel [open $def_file]
  set in_nets 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS\s} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net $name
    }
    if {[regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(?:(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\s+)*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
        $line -> layer x y dx1 dy1 dx2 dy2]} {
      dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    } elseif {[string match *RECT* $line]} {
      close $channel
      utl::error FLW 984 "Unparsed patch in the routing of net $net: $line"
    }
  }
  close $channel
  file delete $def_file
  return $patches
}

# Copy the routed shapes of a net into a new special wire, and return it. The shapes are COREWIRE, which the router
# reads with truncated ends; a shape of type NONE would be extended by half its width at both ends.
proc mob_hold_net {net patches tech} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  set count 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
      }
      incr count
    }
  }
  foreach patch $patches {
    lassign $patch layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 985 "Patch of net [$net getName] on unknown layer $layer_name."
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
    incr count
  }
  if {$count == 0} {
    utl::error FLW 986 "Net [$net getName] has a wire without shapes."
  }
  return $swire
}

# Take a net's global-route guides off and return them. The router reads the guides of every net, special or not,
# and stops with DRT-0218 on those of a held net.
proc mob_take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

proc mob_put_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set new [odb::dbGuide_create $net $layer $via_layer [odb::Rect -args $x1 $y1 $x2 $y2] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $connected
  }
}

# Nets named as sources of the markers in a detailed router's report
proc mob_marker_nets {report_file} {
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  return [list [llength [regexp -all -inline -line {^violation type:} $text]] [dict keys $nets]]
}

# One detailed route of the nets without wires, with every other routed regular net held
proc mob_route_round {route_args} {
  set block [ord::get_db_block]
  set tech [[$block getDb] getTech]
  set started [clock seconds]
  set patches [mob_wire_patches $block]
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set swire [mob_hold_net $net [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}] $tech]
    set wire [$net getWire]
    set length [$wire length]
    $wire detach
    dict set held $name [list $swire $wire $length [mob_take_guides $net]]
    $net setSpecial
  }
  puts [format "ECO route: %d routed nets held as special wires in %.1f min" [dict size $held] \
    [expr {([clock seconds] - $started) / 60.0}]]

  set failed [catch {detailed_route {*}$route_args -no_pin_access} message]

  # Release the held nets whatever the route did, so that no signal net stays special
  set lost 0
  dict for {name state} $held {
    lassign $state swire wire length guides
    set net [$block findNet $name]
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr lost
    }
    $wire attach $net
    if {[[$net getWire] length] != $length} {
      incr lost
    }
    mob_put_guides $net $guides
  }
  if {$failed} {
    error $message
  }
  if {$lost > 0} {
    utl::error FLW 990 "$lost held nets did not get their own wires back after the detailed route."
  }
}

# Route the nets without wires, holding every other routed regular net. Where the router leaves markers, the nets
# that they name, held or new, lose their wires and are routed again in a further round, with all else held.
# route-17's ECO stage left 169 markers after one round (240 nets rerouted, 369 cells added), mostly M2 shorts in the
# fill strips where the hold cells went, against held wires that the router could not move; a second round on the
# 161 nets that they named stood at 473 after 14 iterations, so MOB_ECO_ROUTE_ROUNDS is 1. Each round runs in a
# process of its own: a second detailed route in one process works on the router's design of the first and stopped
# with DRT-0053. The database, constraints and variables go to the next process as in mob_finish_in_child, which
# then goes on with the tail script; this process ends.
proc mob_route_changed {route_args} {
  set rounds $::env(MOB_ECO_ROUTE_ROUNDS)
  set block [ord::get_db_block]
  set round [expr {[info exists ::env(MOB_ECO_ROUND)] ? $::env(MOB_ECO_ROUND) : 1}]
  set report_file [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
  set started [clock seconds]
  mob_route_round $route_args
  lassign [mob_marker_nets $report_file] markers nets
  puts [format "ECO route: round %d left %d markers naming %d nets, %.1f min" $round $markers \
    [llength $nets] [expr {([clock seconds] - $started) / 60.0}]]
  if {$markers == 0 || $round >= $rounds} {
    return
  }
  set released 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  if {$released == 0} {
    return
  }
  puts "ECO route: took the wires off $released nets named by the markers; round [expr {$round + 1}] follows"
  orfs_write_db $::env(MOB_ECO_EDIT_ODB)
  set ::env(MOB_ECO_ROUND) [expr {$round + 1}]
  exec [info nameofexecutable] -exit -no_init -no_splash -threads [thread_count] $::env(MOB_ECO_TAIL) \
    >@ stdout 2>@ stderr
  exit
}

# Nets whose pins changed between two snapshots (instance name -> master, location, net of each pin). Every net of an
# added, removed, resized or moved instance counts; of an instance that only changed connections, the old and new
# nets of the pins that changed. A flop that gets a hold buffer at its D pin thus leaves its clock net as routed.
proc mob_touched_nets {before after} {
  set touched [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    set nets [lindex $state 2]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_location old_nets
      if {$old_master eq [lindex $state 0] && $old_location eq [lindex $state 1]} {
        set nets {}
        foreach old $old_nets new [lindex $state 2] {
          if {$old ne $new} {
            lappend nets $old $new
          }
        }
      } else {
        lappend nets {*}$old_nets
      }
    }
    foreach net $nets {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
  dict for {name state} $before {
    if {[dict exists $after $name]} continue
    foreach net [lindex $state 2] {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
  return $touched
}

# Finish an ECO stage in a new OpenROAD process, which reads the edited database and routes it with the held nets
#
# The held route runs on the database's access points, so the pins of new and resized cells need theirs first: here
# pin_access computes them on the edited database, with every net still regular. Routing in the same process is not
# possible: the router keeps the design that pin_access read, with the held nets as regular nets. So this process
# writes the edited database, its constraints and the variables that the tail script needs, runs the tail script in
# a new process with the same environment and thread count, and ends.
proc mob_finish_in_child {stem tail_script variables} {
  set started [clock seconds]
  pin_access
  puts [format "ECO route: pin access of the edited database took %.1f min" \
    [expr {([clock seconds] - $started) / 60.0}]]
  set odb_file $::env(RESULTS_DIR)/${stem}_edit.odb
  set sdc_file $::env(RESULTS_DIR)/${stem}_edit.sdc
  set state_file $::env(RESULTS_DIR)/${stem}_edit_state.tcl
  orfs_write_db $odb_file
  orfs_write_sdc $sdc_file
  set channel [open $state_file w]
  foreach name $variables {
    upvar #0 $name value
    puts $channel [list set ::$name $value]
  }
  close $channel
  set ::env(MOB_ECO_EDIT_ODB) $odb_file
  set ::env(MOB_ECO_EDIT_SDC) $sdc_file
  set ::env(MOB_ECO_EDIT_STATE) $state_file
  set ::env(MOB_ECO_TAIL) $tail_script
  set ::env(MOB_ECO_ROUND) 1
  exec [info nameofexecutable] -exit -no_init -no_splash -threads [thread_count] $tail_script >@ stdout 2>@ stderr
  exit
}

# Load the edited database in the tail process, with the corners' libraries and the edit's constraints
proc mob_load_edit {} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(MOB_ECO_EDIT_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built 1
  read_sdc $::env(MOB_ECO_EDIT_SDC)
  set_propagated_clock [all_clocks]
  source $::env(MOB_ECO_EDIT_STATE)
}
