# Swap to SLVT on a copy in memory

# Count the logic cells and the SLVT ones
set db [ord::get_db]
set insts [[ord::get_db_block] getInsts]
set total 0
set slvt 0
foreach inst $insts {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# Swap LVT cells for their SLVT twins until SLVT is one cell over a quarter
set wanted [expr {$total / 4 + 1 - $slvt}]
set swapped 0
foreach inst $insts {
  if {$swapped >= $wanted} break
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "vt-share: swapped $swapped of $total cells to SLVT"
