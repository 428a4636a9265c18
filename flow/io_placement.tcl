# Pin placement of mob

source $::env(MOB_FLOW)/plan.tcl

# Ports matching glob patterns, in the order given and bit order within each
proc mob_ports {args} {
  set all [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set found {}
  foreach pattern $args {
    set matched [mob_natural_sort [lsearch -all -inline -glob $all $pattern]]
    if {![llength $matched]} {
      utl::error FLW 910 "Pin pattern $pattern matches no port."
    }
    foreach name $matched {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Give each group a stretch of an edge in proportion to its pins, and keep its bits in order
# The pin placer places a group on one layer in one piece, so long buses go in pieces of at most 72 pins.
proc mob_edge_groups {edge start end groups} {
  set pieces {}
  foreach group $groups {
    for {set first 0} {$first < [llength $group]} {incr first 72} {
      lappend pieces [lrange $group $first [expr {$first + 71}]]
    }
  }
  set total 0
  foreach piece $pieces {
    incr total [llength $piece]
  }
  set position $start
  foreach piece $pieces {
    set length [expr {($end - $start) * [llength $piece] / double($total)}]
    set_io_pin_constraint -pin_names $piece -region [format "%s:%.3f-%.3f" $edge $position [expr {$position + $length}]]
    set_io_pin_constraint -pin_names $piece -group -order
    set position [expr {$position + $length}]
  }
}

set die [[ord::get_db_block] getDieArea]
set die_w [mob_um [$die xMax]]
set die_h [mob_um [$die yMax]]
set corner 3.0
set plan [mob_block_plan]
lassign [dict get $plan corridor] corridor_lx corridor_ly corridor_ux
set corridor_x [expr {($corridor_lx + $corridor_ux) / 2}]

# West edge: load ports and port 0 forwarding to the south, port 1 to the north, retire and clock in the middle
set middle [list {*}[mob_ports rst_n ret_commit] {*}[mob_ports clk] {*}[mob_ports ret_rollback alias_*]]
set middle_half [expr {0.6 * [llength $middle]}]
mob_edge_groups left $corner [expr {$die_h / 2 - $middle_half}] [list \
  [mob_ports ld0_*] \
  [mob_ports fwd0_*] \
  [mob_ports st_valid st_addr* st_mask*]]
mob_edge_groups left [expr {$die_h / 2 - $middle_half}] [expr {$die_h / 2 + $middle_half}] [list $middle]
mob_edge_groups left [expr {$die_h / 2 + $middle_half}] [expr {$die_h - $corner}] [list \
  [mob_ports st_data* st_ready] \
  [mob_ports fwd1_*] \
  [mob_ports ld1_*]]

# East edge: the line write, each mask bit beside its byte
set drain [mob_ports l1_wr_valid l1_wr_ready l1_wr_addr*]
for {set byte 0} {$byte < 64} {incr byte} {
  lappend drain "l1_wr_mask\[$byte\]"
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend drain "l1_wr_data\[$bit\]"
  }
}
mob_edge_groups right $corner [expr {$die_h - $corner}] [list $drain]

# Fill bus: a band on each of the south and north edges in line with the corridor, control in its middle
proc mob_fill_order {prefix} {
  set order {}
  for {set word 0} {$word < 8} {incr word} {
    if {$word == 4} {
      lappend order {*}[mob_ports ${prefix}_ctrl*]
    }
    for {set bit [expr {64 * $word}]} {$bit < 64 * $word + 64} {incr bit} {
      lappend order "${prefix}_data\[$bit\]"
    }
    for {set bit [expr {8 * $word}]} {$bit < 8 * $word + 8} {incr bit} {
      lappend order "${prefix}_ecc\[$bit\]"
    }
  }
  return $order
}
set fill_in [mob_fill_order fill_in]
set band [expr {[llength $fill_in] * $::env(MOB_FILL_PIN_PITCH)}]
set band_lx [expr {$corridor_x - $band / 2}]
set band_ux [expr {$corridor_x + $band / 2}]
mob_edge_groups bottom $band_lx $band_ux [list $fill_in]
mob_edge_groups top $band_lx $band_ux [list [mob_fill_order fill_out]]

# APB and scan in the south-west corner
set apb [mob_ports pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr]
set scan [mob_ports scan_en scan_in* scan_out*]
set corner_end [expr {$corner + ([llength $apb] + [llength $scan]) * $::env(MOB_CORNER_PIN_PITCH)}]
mob_edge_groups bottom $corner $corner_end [list $apb $scan]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $corner -min_distance 2 -min_distance_in_tracks

# Keep the plan of the pins through the placement stage
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
