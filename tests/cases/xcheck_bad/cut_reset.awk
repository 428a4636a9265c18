# Cut the reset of a line valid flop

# Choose the valid flop of the first write-combining line and the core reset register
# Synthesis names the flop of line_valid[0] after the wcb_busy net that it drives.
BEGIN {
  target = "\\u_csr.wcb_busy_reg"
  reset_flop = "rst_q_reg"
}

# Keep every line and gather each cell instance up to its closing line
{
  line[NR] = $0
}
/^ [A-Za-z0-9_]+ +[^ (]/ && $1 !~ /^(module|input|output|inout|wire|assign)$/ {
  cells++
  cell[cells] = $1
  name[cells] = $2
  first[cells] = NR
  text = ""
  open_cell = 1
}
open_cell {
  text = text $0
  if ($0 ~ /\);$/) {
    open_cell = 0
    pins(cells, text)
  }
}

# Note the nets of the pins that the search needs
function pins(id, text,    pin, net) {
  last[id] = NR
  while (match(text, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
    pin = substr(text, RSTART + 1, RLENGTH - 2)
    text = substr(text, RSTART + RLENGTH)
    net = substr(pin, index(pin, "(") + 1)
    sub(/ +$/, "", net)
    pin = substr(pin, 1, index(pin, "(") - 1)
    connection[id, pin] = net
    pin_list[id] = pin_list[id] " " pin
    if (pin == "Y") driver[net] = id
    if (pin == "Y" && cell[id] ~ /^(BUF|INV|HB)/) through[net] = connection[id, "A"]
  }
}

# Follow buffers and inverters back to the net that feeds them
function root(net,    steps) {
  while ((net in through) && steps < 1000) {
    net = through[net]
    steps++
  }
  return net
}

# Tie the input that carries the reset to an unknown value
END {
  for (id = 1; id <= cells; id++) {
    if (name[id] == target) flop = id
    if (name[id] == reset_flop) reset = connection[id, "QN"]
  }
  if (!flop || reset == "") {
    print "cut_reset.awk: the netlist has no " target " or " reset_flop > "/dev/stderr"
    exit 1
  }
  gate = driver[root(connection[flop, "D"])]
  count = split(pin_list[gate], gate_pins, " ")
  for (item = 1; item <= count && !cut_pin; item++) {
    pin = gate_pins[item]
    if (pin != "Y" && root(connection[gate, pin]) == reset) cut_pin = pin
  }
  if (!gate || !cut_pin) {
    print "cut_reset.awk: no reset input found on the gate that feeds " target > "/dev/stderr"
    exit 1
  }
  for (number = first[gate]; number <= last[gate]; number++) {
    start = index(line[number], "." cut_pin "(")
    if (start) {
      rest = substr(line[number], start)
      line[number] = substr(line[number], 1, start - 1) "." cut_pin "(1'bx" substr(rest, index(rest, ")"))
    }
  }
  for (number = 1; number <= NR; number++) print line[number]
}
