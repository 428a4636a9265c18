#!/usr/bin/env bash
# Four-state reset check of the mob netlist

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/xcheck
netlist=
odb=build/flow/base/results/asap7/mob/base/3_3_place_gp.odb
edit=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    *) echo "xcheck: ERROR unknown argument '$1'"; exit 2 ;;
  esac
done

# Exit with 2 when the check cannot run, so that a bad case passes only on a finding (exit 1)
cannot_run() {
  echo "xcheck: ERROR $*"
  exit 2
}

# Find the tools and inputs
for tool in iverilog vvp timeout stdbuf awk sed; do
  command -v $tool > /dev/null || cannot_run "$tool is not on the PATH"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
bench=tests/xcheck/mob_xcheck_tb.sv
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
  [ -f "$odb" ] || cannot_run "database $odb is missing; run the flow through placement or set XCHECK_NETLIST"
  command -v openroad > /dev/null || cannot_run "openroad is not on the PATH"
  netlist=$out/mob.v
  echo "xcheck: writing the netlist of $odb"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$odb" "$netlist" > "$out/write_netlist.tcl"
  timeout 300 openroad -no_init -no_splash -threads 2 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -20 "$out/write_netlist.log"; cannot_run "openroad could not write the netlist (log $out/write_netlist.log)"; }
fi
[ -s "$netlist" ] || cannot_run "netlist $netlist is missing or empty"

# Edit the netlist for a bad case, which must change it
if [ -n "$edit" ]; then
  [ -f "$edit" ] || cannot_run "$edit is missing"
  awk -f "$edit" "$netlist" > "$out/mob_edited.v" || cannot_run "awk failed on $edit"
  cmp -s "$netlist" "$out/mob_edited.v" && cannot_run "$edit leaves the netlist unchanged"
  echo "xcheck: edited the netlist with $edit:"
  diff "$netlist" "$out/mob_edited.v" | sed 's/^/  /'
  netlist=$out/mob_edited.v
fi

# Map every flavour onto the kit's RVT models, which are the only ones it ships
# The flavours share their function, so the check does not depend on the mapping.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL)( )/\1R\3/' "$netlist" > "$out/mob_rvt.v"
flops=$(grep -cE '^ *(SDF|DFF|DHL|DLL|ASYNC)[A-Za-z0-9]*_ASAP7_75t_R ' "$out/mob_rvt.v")
clock_gates=$(grep -cE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_R ' "$out/mob_rvt.v")
macros=$(grep -cE '^ *fake(ram|regfile)[A-Za-z0-9_]* ' "$out/mob_rvt.v")
[ "$flops" -gt 0 ] || cannot_run "the netlist holds no flops"
echo "xcheck: netlist $netlist holds $flops flops, $clock_gates clock gates and $macros SRAM macros"

# Delay the flop and latch outputs in a copy of the kit's models
# The models have no delay, and a clock that passes a clock gate reaches its flops a delta
# later than the plain clock, so without a clock-to-output delay the gated flops would race.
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
echo "xcheck: compiling with $(iverilog -V 2>&1 | head -1)"
timeout 300 iverilog -g2012 -o "$out/mob_xcheck_tb.vvp" -s mob_xcheck_tb \
  "$bench" "$out/mob_rvt.v" "$out"/cells/*.v "${models[@]}" > "$out/compile.log" 2>&1
compile_status=$?
[ $compile_status -eq 124 ] && cannot_run "the compile ran past 300 s"
known='^[^:]+:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.$'
notes=$(grep -cE "$known" "$out/compile.log")
other=$(grep -vE "$known" "$out/compile.log")
if [ $compile_status -ne 0 ] || [ -n "$other" ]; then
  echo "$other" | head -40
  cannot_run "Icarus did not compile the netlist cleanly (status $compile_status, log $out/compile.log)"
fi
echo "xcheck: compiled, with $notes notes on specify paths"

# Simulate
echo "xcheck: simulating"
timeout 300 stdbuf -oL vvp -n "$out/mob_xcheck_tb.vvp" 2>&1 | tee "$out/sim.log" | grep --line-buffered '^xcheck: '
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 124 ] && cannot_run "the simulation ran past 300 s"

# Judge the log, in which every line must be understood
unparsed=$(grep -vE '^xcheck: |: \$finish called at [0-9]+ |^FATAL: |^ *Time: [0-9]+ ' "$out/sim.log")
if [ -n "$unparsed" ]; then
  echo "$unparsed" | head -20
  cannot_run "unparsed simulator output (log $out/sim.log)"
fi
grep -q '^xcheck: ERROR' "$out/sim.log" && cannot_run "the bench could not run (log $out/sim.log)"
if grep -q '^xcheck: FAIL' "$out/sim.log"; then
  echo "xcheck: FAIL (log $out/sim.log)"
  exit 1
fi
if [ $sim_status -ne 0 ] || ! grep -q '^xcheck: PASS' "$out/sim.log"; then
  cannot_run "the simulation ended with status $sim_status and no verdict (log $out/sim.log)"
fi
echo "xcheck: pass"
