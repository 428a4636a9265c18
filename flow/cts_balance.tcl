# Gated branch balancing of mob

# The tree builder balances the clock gates' pins against the ungated registers, not the registers behind the
# gates, so small gated branches clock their registers up to 60 ps before the ungated ones. Each early gate gets a
# chain of buffers on its clock pin that brings its registers to the median of the ungated registers at the slow
# corner. Late branches are left as they are.

source $::env(MOB_FLOW)/plan.tcl
source $::env(MOB_FLOW)/query.tcl

set block [ord::get_db_block]
set corner slow
set cell $::env(MOB_BALANCE_CELL)
set tolerance $::env(MOB_BALANCE_TOLERANCE)

# Midpoint clock arrival at a register's clock pin, in ps
proc mob_clock_arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    return {}
  }
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# Registers below a clock net, through buffers
proc mob_tree_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {[mob_is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[mob_tree_registers [$output getNet]]
        }
      }
    }
  }
  return $registers
}

proc mob_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc mob_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Collect each clock gate's registers and the ungated registers of clk
estimate_parasitics -placement
sta::worst_slack_cmd max
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[mob_clock_port [$inst findITerm CLK]] ne "clk"} continue
  set registers [mob_tree_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  dict set gates $inst $registers
  foreach iterm $registers {
    dict set gated $iterm 1
  }
}
set ungated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[dict exists $gated $iterm] || [mob_clock_port $iterm] ne "clk"} continue
  set arrival [mob_clock_arrival $iterm $corner]
  if {$arrival ne ""} {
    lappend ungated $arrival
  }
}
set target [mob_median $ungated]
utl::info FLW 1040 [format "Ungated registers of clk: %d, median arrival %.1f ps at %s" [llength $ungated] $target $corner]

# Measure the delay one buffer adds at a gate's clock pin
proc mob_gate_arrival {gate corner} {
  set arrivals {}
  foreach iterm [dict get $::mob_gates $gate] {
    set arrival [mob_clock_arrival $iterm $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [mob_mean $arrivals]
}
set ::mob_gates $gates

# Delay each early gate by a chain of buffers on its clock pin
set index 0
set delayed 0
set step {}
dict for {gate registers} $gates {
  set before [mob_gate_arrival $gate $corner]
  set gap [expr {$target - $before}]
  if {$gap < $tolerance} continue
  set location [$gate getLocation]
  set count 0
  while {$gap >= $tolerance && $count < 12} {
    insert_buffer -buffer_cell $cell -load_pins [sta::find_pin "[$gate getName]/CLK"] \
      -location [list [mob_um [lindex $location 0]] [mob_um [lindex $location 1]]] \
      -buffer_name gate_delay_$index -net_name gate_delay_net_$index
    incr index
    incr count
    if {$step eq ""} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set step [expr {[mob_gate_arrival $gate $corner] - $before}]
      utl::info FLW 1041 [format "One %s adds %.1f ps at a gate's clock pin at %s." $cell $step $corner]
      set gap [expr {$target - $before - $step}]
    } else {
      set gap [expr {$gap - $step}]
    }
  }
  incr delayed
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Report the spread of the gated branches after balancing
set means {}
dict for {gate registers} $gates {
  lappend means [mob_gate_arrival $gate $corner]
}
utl::info FLW 1042 [format "Delayed %d of %d clock gates by %d buffers. Gated branches now %.1f to %.1f ps, median %.1f ps." \
  $delayed [dict size $gates] $index [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [mob_median $means]]
