# Scan flop swap of mob

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 940 "Port scan_en is missing or drives nothing."
}
set enable [$enable_port getNet]

# Replace every flop by the scan flop of its drive and flavour, keeping its name and nets
# SDFH has two more pins than DFFHQN, which odb's swapMaster refuses, so each flop is built anew.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
utl::info FLW 941 "Swapped $swapped flops for scan flops."

# Join the test enable of every clock gate to scan_en
# Synthesis ties the inferred gates' test enable low; those ties go once nothing else uses them.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $enable} continue
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend ties [$driver getInst]
      }
    }
    $pin disconnect
  }
  $pin connect $enable
  incr joined
}
foreach tie [lsort -unique $ties] {
  set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 942 "Joined $joined clock gates to scan_en."

# Stop on any flop or latch left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  utl::error FLW 943 "[llength $plain] sequential cells have no scan twin, first [lindex $plain 0]."
}
