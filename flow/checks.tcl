# Flow checks of mob

# Stop on timing checks that leave paths untimed
proc mob_check_constraints {mode} {
  puts "Checking constraints of mode $mode"
  set failures 0
  foreach {name flags} {
    "unconstrained endpoints" {0 0 0 0 1 0 0}
    "registers without a clock" {0 0 0 1 0 0 0}
    "inputs without a delay" {1 0 0 0 0 0 0}
    "outputs without a delay" {0 1 0 0 0 0 0}
    "combinational loops" {0 0 0 0 0 1 0}
    "generated clocks" {0 0 0 0 0 0 1}
  } {
    set errors [sta::check_timing_cmd {*}$flags]
    set count 0
    foreach error $errors {
      incr count [expr {max(1, [llength $error] - 1)}]
      puts "  [lindex $error 0]"
      foreach object [lrange $error 1 10] {
        puts "    $object"
      }
    }
    puts [format "  %-28s %d" $name $count]
    if {$count} {
      incr failures
    }
  }
  if {$failures} {
    utl::error FLW 930 "Constraints of mode $mode leave $failures kinds of timing check open."
  }
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
proc mob_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set track [mob_dbu 0.048]
  set offset [mob_dbu 0.012]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set failures 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {![$inst isPlaced]} {
      lappend problems "not placed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {(([$pin yMin] + [$pin yMax]) / 2 - $offset) % $track} {
        lappend problems "pin [[$iterm getMTerm] getName] off the M4 tracks"
        break
      }
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend problems "overlaps [$other getName]"
      }
    }
    if {[llength $problems]} {
      puts "  $name: [join $problems {, }]"
      incr failures
    }
  }
  puts [format "Macro placement: %d macros, %d illegal" [llength $macros] $failures]
  if {$failures} {
    utl::error FLW 931 "$failures macros are placed illegally."
  }
}

# Stop on an instance whose supply pin is on no net, or on the wrong kind of net
proc mob_check_supplies {} {
  set open 0
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr open
      }
    }
  }
  puts "Supply pins: $instances instances, $open pins open"
  if {$open} {
    utl::error FLW 932 "$open supply pins are not connected."
  }
}
