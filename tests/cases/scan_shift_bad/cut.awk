# Cut one scan chain

# Tie the scan input of the first scan flop in the netlist low
/^ *SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / && !done {
  flop = 1
}
flop && /\.SI\(/ {
  if (sub(/\.SI\(\\[^ ]+ \)/, ".SI(1'b0)") || sub(/\.SI\([^)\\]+\)/, ".SI(1'b0)")) {
    done = 1
    flop = 0
  }
}
{
  print
}
END {
  if (!done) {
    exit 1
  }
}
