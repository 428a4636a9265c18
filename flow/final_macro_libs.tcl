#!/usr/bin/env tclsh
# Macro Liberty without power groups

# Copy a macro's Liberty without its internal and leakage power, timing unchanged
# Sign-off adds the specified macro power on top of the Liberty's, so the power and IR runs read these copies.
proc count_groups {text name} {
  return [llength [regexp -all -inline -line "^\\s*${name}\\s*\\(" $text]]
}

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set kept {}
set depth 0
set skipping 0
foreach line [split $text "\n"] {
  if {!$skipping && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
    set skipping 1
    set depth 0
  }
  if {$skipping} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth <= 0} {
      set skipping 0
    }
    continue
  }
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} continue
  lappend kept $line
}
set copy [join $kept "\n"]

# Stop unless every power group is gone and every timing group stayed
foreach {name expected} [list internal_power 0 cell_leakage_power 0 timing [count_groups $text timing] \
    pin [count_groups $text pin] bus [count_groups $text bus]] {
  set found [count_groups $copy $name]
  if {$name eq "cell_leakage_power"} {
    set found [llength [regexp -all -inline -line {^\s*cell_leakage_power\s*:} $copy]]
  }
  if {$found != $expected} {
    puts stderr "final_macro_libs: $target has $found $name groups, expected $expected"
    exit 1
  }
}
set file [open $target w]
puts -nonewline $file $copy
close $file
puts "Wrote $target: [count_groups $text internal_power] internal power groups and the cell leakage removed, [count_groups $copy timing] timing groups kept"
