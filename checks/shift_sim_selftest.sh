#!/usr/bin/env bash
# Shift simulation self-test on bad inputs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
netlist=${NETLIST:-build/flow/results/asap7/tornio_pdec/p32/6_final.v}
chains=${CHAINS:-build/flow/results/asap7/tornio_pdec/p32/tornio_pdec.chains}
work=${WORK:-$root/build/checks/shift_sim_selftest}
cases=tests/cases/checks
started=$SECONDS
passed=0
failed=0

verdict() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1 $2: $3 ($4)"
}

finish() {
  echo "shift_sim_selftest: finished in $((SECONDS - started)) s"
  echo "$passed passed, $failed failed"
  exit $((failed > 0))
}

# Run the check on one case, keeping its output and exit status
run_case() {
  local name=$1 case_netlist=$2 case_chains=$3 case_work=$4 threads=$5
  NETLIST=$case_netlist CHAINS=$case_chains WORK=$case_work THREADS=$threads \
    checks/shift_sim.sh >"$work/$name.log" 2>&1
  echo "exit status $?" >>"$work/$name.log"
}

# Judge a log: its exit status, every expected FAIL line and the summary
judge() {
  local name=$1 status=$2 summary=$3 expected=$4
  local log=$work/$name.log missing="" line
  if ! grep -q "^exit status $status\$" "$log"; then
    missing="exit status $status"
  fi
  if ! grep -q "^$summary\$" "$log"; then
    missing="${missing:+$missing, }summary $summary"
  fi
  if [ -n "$expected" ]; then
    IFS=, read -ra lines <<<"$expected"
    for line in "${lines[@]}"; do
      if ! grep -q "^FAIL $line" "$log"; then
        missing="${missing:+$missing, }FAIL $line"
      fi
    done
  fi
  if [ -z "$missing" ]; then
    verdict PASS "$name" "as expected" "${expected:-no FAIL line}, $summary"
  else
    grep -E '^(FAIL|exit status|[0-9]+ passed)' "$log" | head -n 20 | sed 's/^/    /'
    verdict FAIL "$name" "missing $missing" "${expected:-no FAIL line}, $summary"
  fi
}

mkdir -p "$work" || exit 1
for input in "$netlist" "$chains"; do
  if [ ! -r "$input" ]; then
    verdict FAIL "inputs" "cannot read $input" "good netlist and chain file"
    finish
  fi
done
echo "shift_sim_selftest: damaging copies of $netlist and $chains in $work"

# Flip the inverted flag of chain 5, position 200
awk '$1 == "chain" {chain = $2}
     chain == 5 && $1 == "200" && NF == 4 {$2 = 1 - $2}
     {print}' "$chains" >"$work/cell_flag.chains"

# Flip the output inversion of chain 12
awk '$1 == "chain" && $2 == 12 {$NF = 1 - $NF} {print}' "$chains" >"$work/output_flag.chains"

# Drop the last cell of chain 9, so the file is one cell short
awk '$1 == "chain" {chain = $2}
     $1 == "chain" && $2 == 9 {last = $8 - 1; $8 = last}
     chain == 9 && NF == 4 && $1 == last {next}
     {print}' "$chains" >"$work/length.chains"

# Reconnect SI of chain 3, position 100, to the SI net of chain 8, position 100
instance_of() {
  awk -v chain="$1" -v position="$2" '$1 == "chain" {current = $2}
    current == chain && NF == 4 && $1 == position {print $4}' "$chains"
}
si_line_of() {
  awk -v name="$1" 'index($0, " " name " ") || index($0, " \\" name " ") {found = 1}
    found && /\.SI\(/ {print NR; exit}' "$netlist"
}
broken_line=$(si_line_of "$(instance_of 3 100)")
source_line=$(si_line_of "$(instance_of 8 100)")
source_net=$(sed -n "${source_line:-0}s/.*\.SI(\([^)]*\)).*/\1/p" "$netlist" | sed 's/[\\&|]/\\&/g')
if [ -z "$broken_line" ] || [ -z "$source_net" ]; then
  verdict FAIL "broken_si" "cannot find the SI pins of chain 3 and chain 8 at position 100" "both found"
else
  echo "shift_sim_selftest: SI on netlist line $broken_line reconnected to $source_net"
  sed "${broken_line}s|\.SI([^)]*)|.SI($source_net)|" "$netlist" >"$work/broken_si.v"
fi

# Build the good and the broken netlist side by side, two threads each
echo "shift_sim_selftest: good inputs and broken_si, compiling both"
run_case good "$netlist" "$chains" "$work/good" 2 &
if [ -f "$work/broken_si.v" ]; then
  run_case broken_si "$work/broken_si.v" "$chains" "$work/broken_si" 2 &
fi
wait
judge good 0 "16 passed, 0 failed" ""
if [ -f "$work/broken_si.v" ]; then
  judge broken_si 1 "15 passed, 1 failed" "chain 3: .*at no length"
fi

# Run the chain file cases on the good build
for entry in "cell_flag|chain 5: .*cells hold their bit" \
  "output_flag|chain 12: .*after [0-9]* cycles" \
  "length|chain 9: .*after [0-9]* cycles"; do
  name=${entry%%|*}
  echo "shift_sim_selftest: $name"
  run_case "$name" "$netlist" "$work/$name.chains" "$work/good" 4
  judge "$name" 1 "15 passed, 1 failed" "${entry#*|}"
done

# Run the unparsed chain file and the missing netlist
echo "shift_sim_selftest: unparsed chain file"
run_case unparsed "$netlist" "$cases/shift_sim_unparsed.chains" "$work/good" 4
judge unparsed 1 "0 passed, 1 failed" "chain file: line 4: unparsed"
echo "shift_sim_selftest: missing netlist"
run_case missing_netlist "$work/missing.v" "$chains" "$work/good" 4
judge missing_netlist 1 "0 passed, 17 failed" "netlist: cannot read,chain 0: not simulated"

finish
