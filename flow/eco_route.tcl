# Detailed routing of an ECO on a routed database, with the untouched nets held
#
# The detailed router reads only guides: on a routed database it assigns tracks to every net again and goes over the
# whole block, which took as long as the first detailed route (route-17: 17,003 markers after iteration 0 of the base
# ECO stage, about 20 minutes an iteration at 14 threads). Here every routed net that the ECO did not touch is held:
# it is made special for the time of the route, with its routed shapes copied into a special wire, so that the router
# takes its wires, vias and patches as fixed shapes and routes only the nets whose wires the ECO took off. Afterwards
# the copies are removed and the nets are made regular again; their own wires were never changed.

# Patches (RECT statements) of each net's routing, read from a DEF of the block, in database units. The wire path
# iterator gives the segments and vias of a wire but not its patches.
proc mob_wire_patches {block} {
  set def_file [file join $::env(RESULTS_DIR) mob_eco_route_held.def]
  write_def $def_file
  set scale [expr {double([$block getDbUnitsPerMicron]) / [$block getDefUnits]}]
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
      dict lappend patches $net [list $layer \
        [expr {round(($x + $dx1) * $scale)}] [expr {round(($y + $dy1) * $scale)}] \
        [expr {round(($x + $dx2) * $scale)}] [expr {round(($y + $dy2) * $scale)}]]
    } elseif {[string match *RECT* $line]} {
      close $channel
      utl::error FLW 984 "Unparsed patch in the routing of net $net: $line"
    }
  }
  close $channel
  file delete $def_file
  return $patches
}

# Copy the routed shapes of a net into a new special wire, and return it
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
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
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
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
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

# Route the nets without wires, holding every other routed regular net. Returns the held nets' count.
proc mob_route_changed {route_args} {
  set block [ord::get_db_block]
  set tech [[$block getDb] getTech]
  set started [clock seconds]
  set patches [mob_wire_patches $block]
  set held [dict create]
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
    dict set held [$net getName] [mob_hold_net $net $net_patches $tech]
    dict set guides [$net getName] [mob_take_guides $net]
    $net setSpecial
  }
  puts [format "ECO route: %d routed nets held as special wires in %.1f min" [dict size $held] \
    [expr {([clock seconds] - $started) / 60.0}]]

  set route_started [clock seconds]
  set failed [catch {detailed_route {*}$route_args} message]
  # A pin without an access point (DRT-1231) on a held net: release that net, take its wires off, and route again
  if {$failed && [string match *DRT-1231* $message]} {
    foreach word [regexp -all -inline {[^\s'"]+} $message] {
      if {![dict exists $held $word]} continue
      set net [$block findNet $word]
      odb::dbSWire_destroy [dict get $held $word]
      $net clearSpecial
      odb::dbWire_destroy [$net getWire]
      mob_put_guides $net [dict get $guides $word]
      dict unset held $word
      puts "ECO route: released $word and took its wires off after DRT-1231"
    }
    set failed [catch {detailed_route {*}$route_args} message]
  }

  # Release the held nets whatever the route did, so that no signal net stays special
  dict for {name swire} $held {
    set net [$block findNet $name]
    odb::dbSWire_destroy $swire
    $net clearSpecial
    mob_put_guides $net [dict get $guides $name]
  }
  if {$failed} {
    error $message
  }
  puts [format "ECO route: detailed route of the changed nets took %.1f min" \
    [expr {([clock seconds] - $route_started) / 60.0}]]
  return [dict size $held]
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
