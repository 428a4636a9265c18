# Threshold-voltage mix of mob

# Stop with status 2 when the count cannot be made, and 1 only on a share over the limit
proc cannot_run {message} {
  puts "vt-share: ERROR $message"
  exit 2
}

if {![info exists ::env(VT_ODB)] || ![file readable $::env(VT_ODB)]} {
  cannot_run "database '[expr {[info exists ::env(VT_ODB)] ? $::env(VT_ODB) : {}}]' is missing; set VT_ODB"
}
set limit_pct 25
if {[info exists ::env(VT_LIMIT_PCT)] && $::env(VT_LIMIT_PCT) ne ""} {
  set limit_pct $::env(VT_LIMIT_PCT)
}
if {![string is double -strict $limit_pct]} {
  cannot_run "limit '$limit_pct' is not a number"
}

puts "vt-share: reading $::env(VT_ODB)"
if {[catch {read_db $::env(VT_ODB)} message]} {
  cannot_run "read_db failed: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$::env(VT_ODB) holds no block"
}

# Damage the design in memory for a bad case
if {[info exists ::env(VT_DAMAGE)] && $::env(VT_DAMAGE) ne ""} {
  puts "vt-share: applying $::env(VT_DAMAGE) to the design in memory"
  source $::env(VT_DAMAGE)
}

# Count cells by flavour
# Macros, well taps and spacers (fill and decap) hold no logic, so they are left out.
set flavours {L LVT SL SLVT R RVT}
set counts [dict create LVT 0 SLVT 0 RVT 0]
set left_out [dict create macros 0 taps 0 spacers 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macros
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr left_out taps
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    dict incr left_out spacers
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> suffix]} {
    dict incr counts [dict get $flavours $suffix]
  } else {
    lappend unknown "[$inst getName] ($name, $type)"
  }
}
if {[llength $unknown]} {
  cannot_run "[llength $unknown] cells have no ASAP7 flavour suffix, first [lindex $unknown 0]"
}
set total [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
if {$total == 0} {
  cannot_run "no standard cells found"
}

# Report the mix
puts [format "vt-share: %-6s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  puts [format "vt-share: %-6s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "vt-share: %-6s %8d" total $total]
puts "vt-share: left out [dict get $left_out macros] macros, [dict get $left_out taps] taps, [dict get $left_out spacers] fill and decap cells"

set slvt [dict get $counts SLVT]
set allowed [expr {int(floor($total * $limit_pct / 100.0))}]
set share [expr {100.0 * $slvt / $total}]
if {$slvt > $allowed} {
  puts [format "vt-share: FAIL SLVT is %d of %d cells (%.3f%%), over the limit of %s%% (%d cells)" \
    $slvt $total $share $limit_pct $allowed]
  exit 1
}
puts [format "vt-share: pass, SLVT is %d of %d cells (%.3f%%), within %s%% (%d cells)" \
  $slvt $total $share $limit_pct $allowed]
exit 0
