#!/usr/bin/env bash
# Four-state check of the control outputs after reset

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/xcheck
patch_dir=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --patch) patch_dir=$2; shift 2 ;;
    *) echo "xcheck: ERROR unknown argument '$1'"; exit 2 ;;
  esac
done

# Exit with 2 when the check cannot run, so that a bad case passes only on a finding (exit 1)
cannot_run() {
  echo "xcheck: ERROR $*"
  exit 2
}

# Find the tools and inputs
for tool in iverilog vvp timeout stdbuf; do
  command -v $tool > /dev/null || cannot_run "$tool is not on the PATH"
done
bench=tests/xcheck/mob_xcheck_tb.sv
clock_gate=tests/xcheck/ICGx1_ASAP7_75t_L.sv
for file in $bench $clock_gate; do
  [ -f $file ] || cannot_run "$file is missing"
done
shopt -s nullglob
rtl=(rtl/*.sv)
models=(rtl/models/*.sv)
[ ${#rtl[@]} -gt 0 ] || cannot_run "no RTL in rtl/"
[ ${#models[@]} -gt 0 ] || cannot_run "no SRAM models in rtl/models/"

rm -rf "$out"
mkdir -p "$out"

# Patch a copy of the RTL for a bad case
# Every sed script in the case folder edits the RTL file of its own name, and must change it.
if [ -n "$patch_dir" ]; then
  scripts=("$patch_dir"/*.sed)
  [ ${#scripts[@]} -gt 0 ] || cannot_run "no sed script in $patch_dir"
  mkdir -p "$out/rtl"
  cp "${rtl[@]}" "$out/rtl/"
  for script in "${scripts[@]}"; do
    name=$(basename "$script" .sed).sv
    [ -f "rtl/$name" ] || cannot_run "$script names rtl/$name, which does not exist"
    sed -f "$script" "rtl/$name" > "$out/rtl/$name" || cannot_run "sed failed on $script"
    if cmp -s "rtl/$name" "$out/rtl/$name"; then
      cannot_run "$script leaves rtl/$name unchanged"
    fi
    echo "xcheck: patched a copy of rtl/$name with $script:"
    diff "rtl/$name" "$out/rtl/$name" | sed 's/^/  /'
  done
  rtl=("$out"/rtl/*.sv)
fi

# Compile
# Icarus accepts the RTL but notes that a process reading a constant part of a packed
# array wakes on every bit of it. That costs speed only, so these notes are counted and
# any other compiler message fails the check.
echo "xcheck: compiling ${#rtl[@]} RTL files, ${#models[@]} SRAM models and the bench with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/mob_xcheck_tb.vvp" -s mob_xcheck_tb \
  "$bench" "$clock_gate" "${rtl[@]}" "${models[@]}" > "$out/compile.log" 2>&1
compile_status=$?
known='^[^:]+:[0-9]+: sorry: constant selects in always_\* processes are not (fully|currently) supported'
sensitivity_notes=$(grep -cE "$known" "$out/compile.log")
other=$(grep -vE "$known" "$out/compile.log")
if [ $compile_status -ne 0 ] || [ -n "$other" ]; then
  echo "$other" | head -40
  cannot_run "Icarus did not compile the bench cleanly (status $compile_status, log $out/compile.log)"
fi
echo "xcheck: compiled, with $sensitivity_notes notes on wide sensitivity in always_* processes"

# Simulate
echo "xcheck: simulating"
timeout 600 stdbuf -oL vvp -n "$out/mob_xcheck_tb.vvp" 2>&1 | tee "$out/sim.log" | grep --line-buffered '^xcheck: '
sim_status=${PIPESTATUS[0]}
if [ $sim_status -eq 124 ]; then
  cannot_run "the simulation ran past 600 s"
fi

# Judge the log, in which every line must be understood
unparsed=$(grep -vE '^xcheck: |: \$finish called at [0-9]+ |^FATAL: |^ *Time: [0-9]+ ' "$out/sim.log")
if [ -n "$unparsed" ]; then
  echo "$unparsed" | head -20
  cannot_run "unparsed simulator output (log $out/sim.log)"
fi
if grep -q '^xcheck: FAIL' "$out/sim.log"; then
  echo "xcheck: FAIL (log $out/sim.log)"
  exit 1
fi
if [ $sim_status -ne 0 ] || ! grep -q '^xcheck: PASS' "$out/sim.log"; then
  cannot_run "the simulation ended with status $sim_status and no verdict (log $out/sim.log)"
fi
echo "xcheck: pass"
