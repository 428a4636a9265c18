# Placement guides of mob

source $::env(MOB_FLOW)/plan.tcl
source $::env(MOB_FLOW)/query.tcl

# Flops within two gates of a port: those it feeds for an input, those that drive it for an output
proc mob_port_flops {pattern} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 3} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
              dict set flops $inst 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $flops]
}

# Region sized for a set of cells at a given density, along a stretch of the core's edge
proc mob_edge_region {name insts lx ux edge density} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [mob_um [[$inst getMaster] getWidth]] * [mob_um [[$inst getMaster] getHeight]]}]
  }
  set height [expr {0.27 * ceil($area / ($ux - $lx) / $density / 0.27)}]
  if {$edge eq "south"} {
    set ly [mob_um [$core yMin]]
    set uy [expr {$ly + $height}]
  } else {
    set uy [mob_um [$core yMax]]
    set ly [expr {$uy - $height}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [mob_dbu $lx] [mob_dbu $ly] [mob_dbu $ux] [mob_dbu $uy]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 970 [format "Region %s: %d cells, %.1f-%.1f x %.1f-%.1f um" $name [llength $insts] $lx $ux $ly $uy]
}

# Hold each fill stage in a strip along its edge, in line with its pins
# Both stages connect only to their pins and to each other, so the placer would otherwise spread them
# evenly along the way from the south edge to the north edge, into the compare channels.
foreach {name pattern edge} {fill_stage1 fill_in_* south fill_stage2 fill_out_* north} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [mob_um [$box xMin]] [mob_um [$box xMax]]
    }
  }
  mob_edge_region $name [mob_port_flops $pattern] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $edge $::env(MOB_FILL_DENSITY)
}
