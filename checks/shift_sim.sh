#!/usr/bin/env bash
# Scan shift simulation
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
netlist=${NETLIST:-build/flow/results/asap7/tornio_pdec/p32/6_final.v}
chains=${CHAINS:-build/flow/results/asap7/tornio_pdec/p32/tornio_pdec.chains}
work=${WORK:-$root/build/checks/shift_sim}
simulator=${SIMULATOR:-verilator}
seed=${SEED:-1}
threads=${THREADS:-4}
kit_models=${KIT_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
steps="python3 checks/shift_sim.py"
started=$SECONDS
passed=0
failed=0
chain_names=""

fail() {
  failed=$((failed + 1))
  echo "FAIL $1: $2 ($3)"
}

finish() {
  echo "shift_sim: finished in $((SECONDS - started)) s"
  echo "$passed passed, $failed failed"
  exit $((failed > 0))
}

# Fail every chain that was not simulated
not_run() {
  local name
  for name in $chain_names; do
    fail "chain $name" "not simulated, $1" "chain file"
  done
  finish
}

# Read the chain file
echo "shift_sim: reading chains from $chains"
if [ ! -r "$chains" ]; then
  fail "chain file" "cannot read $chains" "readable"
  finish
fi
listing=$($steps list --chains "$chains" 2>&1)
if [ $? -ne 0 ]; then
  fail "chain file" "${listing#error }" "every line parsed"
  finish
fi
chain_names=$(echo "$listing" | awk '$1 == "chain" {print $2}')
echo "shift_sim: $(echo "$listing" | sed -n 's/^summary //p')"

# Check the inputs and the simulator
echo "shift_sim: netlist $netlist"
if [ ! -r "$netlist" ]; then
  fail "netlist" "cannot read $netlist" "readable"
  not_run "no netlist"
fi
if [ ! -d "$kit_models" ]; then
  fail "cell models" "no kit model folder $kit_models" "ASAP7 Verilog models"
  not_run "no cell models"
fi
case $simulator in
  verilator) tools="verilator" ;;
  icarus) tools="iverilog vvp" ;;
  *)
    fail "simulator" "unknown SIMULATOR=$simulator" "verilator or icarus"
    not_run "no simulator"
    ;;
esac
for tool in $tools; do
  if ! command -v "$tool" >/dev/null; then
    fail "simulator" "$tool not on PATH" "$simulator"
    not_run "no simulator"
  fi
done
if ! mkdir -p "$work"; then
  fail "scratch folder" "cannot create $work" "writable"
  not_run "no scratch folder"
fi

# Collect the cell models and copy the netlist
echo "shift_sim: collecting cell models from $kit_models and checks/cells"
if ! $steps prepare --netlist "$netlist" --kit "$kit_models" --own checks/cells \
  --models-out "$work/cells.v" --netlist-out "$work/netlist.v" >"$work/prepare.log" 2>&1; then
  grep -v '^shift_sim:' "$work/prepare.log" | head -n 20
  fail "cell models" "$(tail -n 1 "$work/prepare.log")" "a model for every master"
  not_run "cell models missing"
fi
grep '^shift_sim:' "$work/prepare.log"

# Write the flush and random patterns
stimulus_log=$($steps stimulus --chains "$chains" --seed "$seed" --out "$work/stimulus.memh")
echo "$stimulus_log" | grep '^shift_sim:'
cycles=$(echo "$stimulus_log" | sed -n 's/^cycles //p')
if [ -z "$cycles" ]; then
  fail "stimulus" "no pattern written" "flush and random patterns"
  not_run "no stimulus"
fi
sources=("$work/cells.v" "$work/netlist.v" checks/shift_sim_tb.sv)

# Compile, unless the same sources are built already
case $simulator in
  verilator)
    version=$(verilator --version 2>&1 | head -n 1)
    binary=$work/obj/shift_sim
    ;;
  icarus)
    version=$(iverilog -V 2>/dev/null | head -n 1)
    binary=$work/shift_sim.vvp
    ;;
esac
stamp=$( (echo "$version"; cat "${sources[@]}") | sha256sum | cut -d' ' -f1)
if [ -f "$binary" ] && [ "$(cat "$work/build.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "shift_sim: reusing the $simulator build of the same sources"
else
  echo "shift_sim: compiling with $version"
  rm -rf "$work/obj" "$work/shift_sim.vvp" "$work/build.stamp"
  compile_started=$SECONDS
  # Build the C++ at -O0, because -Os makes the whole compile about three
  # times longer and the simulation takes well under a second either way.
  case $simulator in
    verilator)
      timeout 1200 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --top-module shift_sim_tb --Mdir "$work/obj" -o shift_sim \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${sources[@]}" >"$work/compile.log" 2>&1
      ;;
    icarus)
      timeout 1200 iverilog -g2012 -o "$binary" -s shift_sim_tb "${sources[@]}" >"$work/compile.log" 2>&1
      ;;
  esac
  status=$?
  if [ $status -ne 0 ] || [ ! -f "$binary" ]; then
    grep -E '%Error|error|: syntax' "$work/compile.log" | head -n 20 | sed 's/^/    /'
    fail "$simulator compile" "exit status $status, log in $work/compile.log" "no errors"
    not_run "the netlist did not compile"
  fi
  warnings=$(grep -ciE '^%Warning|warning:' "$work/compile.log")
  echo "shift_sim: compiled in $((SECONDS - compile_started)) s with $warnings warnings"
  echo "$stamp" >"$work/build.stamp"
fi

# Shift the patterns through every chain
echo "shift_sim: shifting $cycles cycles with test_mode and scan_en high"
rm -f "$work/observed.txt"
arguments=(+stimulus="$work/stimulus.memh" +observed="$work/observed.txt" +cycles="$cycles")
case $simulator in
  verilator) command=("$binary") ;;
  icarus) command=(vvp -n "$binary") ;;
esac
timeout 900 "${command[@]}" "${arguments[@]}" 2>&1 | tee "$work/simulation.log" |
  grep --line-buffered '^shift_sim:'
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] || ! grep -q '^shift_sim: testbench done' "$work/simulation.log"; then
  grep -v '^probe ' "$work/simulation.log" | tail -n 10 | sed 's/^/    /'
  fail "simulation" "exit status $status" "testbench done"
  not_run "the simulation stopped"
fi

# Compare the streams and the loaded flops
verdicts=$($steps judge --chains "$chains" --seed "$seed" --observed "$work/observed.txt" \
  --log "$work/simulation.log")
status=$?
echo "$verdicts"
if [ $status -ne 0 ]; then
  fail "judge" "checks/shift_sim.py judge stopped with status $status" "verdict per chain"
fi
passed=$((passed + $(echo "$verdicts" | grep -c '^PASS ')))
failed=$((failed + $(echo "$verdicts" | grep -c '^FAIL ')))
finish
