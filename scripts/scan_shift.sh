#!/usr/bin/env bash
# Scan shift simulation of the mob netlist

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/scan_shift
netlist=
odb=build/flow/base/results/asap7/mob/base/3_3_place_gp.odb
cut=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --cut) cut=$2; shift 2 ;;
    *) echo "scan-shift: ERROR unknown argument '$1'"; exit 2 ;;
  esac
done

# Exit with 2 when the check cannot run, so that a bad case passes only on a finding (exit 1)
cannot_run() {
  echo "scan-shift: ERROR $*"
  exit 2
}

# Find the tools and inputs
for tool in iverilog vvp timeout stdbuf awk sed; do
  command -v $tool > /dev/null || cannot_run "$tool is not on the PATH"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
bench=tests/scan_shift/mob_scan_tb.sv
[ -f $bench ] || cannot_run "$bench is missing"
shopt -s nullglob
kit=("$cells"/asap7sc7p5t_*.v)
models=(rtl/models/*.sv)
[ ${#kit[@]} -gt 0 ] && [ -f "$cells/empty.v" ] || cannot_run "no ASAP7 cell models in $cells"
[ ${#models[@]} -gt 0 ] || cannot_run "no SRAM models in rtl/models/"

rm -rf "$out"
mkdir -p "$out"

# Write the netlist from the database unless one is given
if [ -z "$netlist" ]; then
  [ -f "$odb" ] || cannot_run "database $odb is missing; run the flow through placement or set SCAN_NETLIST"
  command -v openroad > /dev/null || cannot_run "openroad is not on the PATH"
  netlist=$out/mob.v
  echo "scan-shift: writing the netlist of $odb"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$odb" "$netlist" > "$out/write_netlist.tcl"
  timeout 600 openroad -no_init -no_splash -threads 2 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -20 "$out/write_netlist.log"; cannot_run "openroad could not write the netlist (log $out/write_netlist.log)"; }
fi
[ -s "$netlist" ] || cannot_run "netlist $netlist is missing or empty"

# Cut a chain for a bad case
if [ -n "$cut" ]; then
  [ -f "$cut" ] || cannot_run "$cut is missing"
  awk -f "$cut" "$netlist" > "$out/mob_cut.v" || cannot_run "awk failed on $cut"
  cmp -s "$netlist" "$out/mob_cut.v" && cannot_run "$cut leaves the netlist unchanged"
  echo "scan-shift: cut a chain with $cut:"
  diff "$netlist" "$out/mob_cut.v" | sed 's/^/  /'
  netlist=$out/mob_cut.v
fi

# Map every flavour onto the kit's RVT models, which are the only ones it ships
# The flavours share their function, so the shift does not depend on the mapping.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL)( )/\1R\3/' "$netlist" > "$out/mob_rvt.v"
scan_flops=$(grep -cE '^ *SDF[A-Za-z0-9]*_ASAP7_75t_R ' "$out/mob_rvt.v")
other_flops=$(grep -cE '^ *(DFF|DHL|DLL|ASYNC|SDFL)[A-Za-z0-9]*_ASAP7_75t_R ' "$out/mob_rvt.v")
clock_gates=$(grep -cE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_R ' "$out/mob_rvt.v")
[ "$scan_flops" -gt 0 ] || cannot_run "the netlist holds no scan flops"
echo "scan-shift: netlist $netlist holds $scan_flops scan flops, $clock_gates clock gates and $other_flops other sequential cells"

# Delay the flop and latch outputs in a copy of the kit's models
# The models have no delay, and a clock that passes a clock gate reaches its flops a delta
# later than the plain clock, so without a clock-to-output delay a chain would race.
mkdir -p "$out/cells"
for file in "${kit[@]}"; do
  sed -E 's/^([[:space:]]*)buf \((Q|QN), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' "$file" > "$out/cells/$(basename "$file")"
done
delayed=$(cat "$out"/cells/*SEQ*.v | grep -c 'buf #(0.02)')
[ "$delayed" -gt 0 ] || cannot_run "no flop output found to delay in the kit's sequential models"
cp "$cells/empty.v" "$out/cells/"

# Compile
# dff.v of the kit redefines its flops for Verilator, so it is left out. The kit's specify
# blocks hold some paths that Icarus does not take and says so, and those notes are counted.
echo "scan-shift: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/mob_scan_tb.vvp" -s mob_scan_tb \
  "$bench" "$out/mob_rvt.v" "$out"/cells/*.v "${models[@]}" > "$out/compile.log" 2>&1
compile_status=$?
known='^[^:]+:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.$'
notes=$(grep -cE "$known" "$out/compile.log")
other=$(grep -vE "$known" "$out/compile.log")
if [ $compile_status -ne 0 ] || [ -n "$other" ]; then
  echo "$other" | head -40
  cannot_run "Icarus did not compile the netlist cleanly (status $compile_status, log $out/compile.log)"
fi
echo "scan-shift: compiled, with $notes notes on specify paths"

# Simulate
echo "scan-shift: simulating"
timeout 3600 stdbuf -oL vvp -n "$out/mob_scan_tb.vvp" +scan_flops=$scan_flops 2>&1 | tee "$out/sim.log" \
  | grep --line-buffered '^scan-shift: '
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 124 ] && cannot_run "the simulation ran past 3600 s"

# Judge the log, in which every line must be understood
unparsed=$(grep -vE '^scan-shift: |: \$finish called at [0-9]+ |^FATAL: |^ *Time: [0-9]+ ' "$out/sim.log")
if [ -n "$unparsed" ]; then
  echo "$unparsed" | head -20
  cannot_run "unparsed simulator output (log $out/sim.log)"
fi
grep -q '^scan-shift: ERROR' "$out/sim.log" && cannot_run "the bench could not run (log $out/sim.log)"
if grep -q '^scan-shift: FAIL' "$out/sim.log"; then
  echo "scan-shift: FAIL (log $out/sim.log)"
  exit 1
fi
if [ $sim_status -ne 0 ] || ! grep -q '^scan-shift: PASS' "$out/sim.log"; then
  cannot_run "the simulation ended with status $sim_status and no verdict (log $out/sim.log)"
fi
echo "scan-shift: pass"
