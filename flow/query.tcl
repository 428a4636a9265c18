# Netlist queries of mob

# Driver of a net: an output pin or an input port
proc mob_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc mob_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc mob_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through clock gates and buffers
proc mob_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [mob_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[mob_is_buffer $inst]} {
      set iterm [mob_input $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Source of a data pin through buffers and inverters: a flop, a port or other logic
proc mob_data_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [mob_driver [$iterm getNet]]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![mob_is_buffer $inst]} {
      return $inst
    }
    set iterm [mob_input $inst]
  }
  return NULL
}

# Clock domain of a port by its interface
proc mob_port_domain {name} {
  return [expr {[regexp {^(p[a-z]+(\[\d+\])?|scan_in\[8\])$} $name] && $name ne "pclk" ? "pclk" : "clk"}]
}

# Clock port of every scan flop
proc mob_flop_domains {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops $inst [mob_clock_port [$inst findITerm CLK]]
    }
  }
  return $flops
}

# Crossing captures: flops whose data comes straight from the other clock domain
proc mob_captures {flops} {
  set captures {}
  dict for {inst port} $flops {
    set source [mob_data_source [$inst findITerm D]]
    if {$source eq "NULL"} continue
    if {[string match *dbBTerm* $source]} {
      set from [mob_port_domain [$source getName]]
    } elseif {[dict exists $flops $source]} {
      set from [dict get $flops $source]
    } else {
      continue
    }
    if {$from ne $port} {
      dict set captures $inst 1
    }
  }
  return $captures
}
