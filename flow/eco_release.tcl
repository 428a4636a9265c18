# Nets released around the cells that an ECO adds or changes

# Routed signal nets with an M1 or M2 shape, or a via on either, within a halo of any of the boxes (database units)
proc mob_nets_over_boxes {boxes halo} {
  set block [ord::get_db_block]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set grid [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set grown [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    for {set bx [expr {[lindex $grown 0] / $bin}]} {$bx <= [lindex $grown 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $grown 1] / $bin}]} {$by <= [lindex $grown 3] / $bin} {incr by} {
        dict lappend grid $bx,$by $grown
      }
    }
  }
  set nets [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        set box [$shape getBox]
        set sx1 [$box xMin]
        set sy1 [$box yMin]
        set sx2 [$box xMax]
        set sy2 [$box yMax]
        for {set bx [expr {$sx1 / $bin}]} {!$hit && $bx <= $sx2 / $bin} {incr bx} {
          for {set by [expr {$sy1 / $bin}]} {!$hit && $by <= $sy2 / $bin} {incr by} {
            if {![dict exists $grid $bx,$by]} continue
            foreach grown [dict get $grid $bx,$by] {
              lassign $grown x1 y1 x2 y2
              if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# Add to the touched nets every routed signal net over a new, resized or moved cell; return the touched nets, the
# number added and the number of cells
proc mob_release_over_changed {before after touched halo} {
  set block [ord::get_db_block]
  set boxes {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange $state 0 1]} continue
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set released 0
  foreach name [dict keys [mob_nets_over_boxes $boxes [expr {round($halo * [$block getDbUnitsPerMicron])}]]] {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr released
    }
  }
  return [list $touched $released [llength $boxes]]
}
