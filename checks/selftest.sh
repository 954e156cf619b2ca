#!/usr/bin/env bash
# Check self-test on bad inputs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
work=${WORK:-$root/build/checks/selftest}
cases=tests/cases/checks
openroad_cmd="openroad -no_init -no_splash -threads 1 -exit"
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

mkdir -p "$work" || exit 1

# Find a placed database to damage
flow_db=$root/build/flow/results/asap7/tornio_pdec/ci-p32/3_stitch.odb
source_db=${SOURCE_DB:-$root/build/checks/3_place.odb}
if [ -z "${SOURCE_DB:-}" ] && [ ! -f "$source_db" ] && [ -f "$flow_db" ]; then
  mkdir -p "$(dirname "$source_db")"
  cp "$flow_db" "$source_db"
fi
echo "selftest: damaging copies of $source_db"

# Damage, expected FAIL lines
floorplan_cases=(
  "pin_edge|port edges"
  "macro_flip|macro pin sides"
  "macro_outside|macros inside the core"
  "macro_overlap|macro overlaps"
  "off_grid|macros on the manufacturing grid"
  "keep_out|macro keep-out"
  "die_aspect|die aspect ratio"
  "utilization|utilization"
  "routing_layer|top signal routing layer"
  "m7_strips|M7 tracks reserved,M7 strips evenly spaced"
  "group_merge|scan group 0 share,scan group 3 share,largest scan group"
  "clock_source|flops on a group clock"
  "scan_enable|scan enables on scan_en"
  "plain_flop|scan flops"
  "hold_scan|scan flops"
  "slvt|SLVT share"
)

# Run one floorplan case, damage then check
run_floorplan_case() {
  local damage=$1
  local log=$work/$damage.log
  if [ ! -f "$source_db" ]; then
    echo "no source database $source_db" >"$log"
    return
  fi
  DB=$source_db DAMAGE=$damage OUT=$work/$damage.odb \
    $openroad_cmd $cases/floorplan_damage.tcl >"$log.damage" 2>&1 || {
    echo "damage script failed" >"$log"
    cat "$log.damage" >>"$log"
    return
  }
  DB=$work/$damage.odb $openroad_cmd checks/floorplan.tcl >"$log" 2>&1
  echo "exit status $?" >>"$log"
  rm -f "$work/$damage.odb"
}

# Judge a log: a non-zero exit, every expected FAIL line, and the summary
judge() {
  local name=$1 log=$2 expected=$3
  local missing=""
  if ! grep -q '^exit status [1-9]' "$log"; then
    missing="non-zero exit"
  fi
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    missing="${missing:+$missing, }summary line"
  fi
  IFS=, read -ra lines <<<"$expected"
  for line in "${lines[@]}"; do
    if ! grep -q "^FAIL $line: " "$log"; then
      missing="${missing:+$missing, }FAIL $line"
    fi
  done
  if [ -z "$missing" ]; then
    verdict PASS "$name" "caught" "$expected"
  else
    grep -vE '^(PASS|Checking|Reading|Tracing|fourstate:)' "$log" | head -n 20 | sed 's/^/    /'
    verdict FAIL "$name" "missing $missing" "$expected"
  fi
}

# Run the floorplan cases two at a time
for entry in "${floorplan_cases[@]}"; do
  damage=${entry%%|*}
  echo "selftest: floorplan check on $damage"
  run_floorplan_case "$damage" &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
done
wait

for entry in "${floorplan_cases[@]}"; do
  damage=${entry%%|*}
  judge "floorplan $damage" "$work/$damage.log" "${entry#*|}"
done

# Run the floorplan check without a database
echo "selftest: floorplan check on a missing database"
DB=$work/missing.odb $openroad_cmd checks/floorplan.tcl >"$work/missing.log" 2>&1
echo "exit status $?" >>"$work/missing.log"
judge "floorplan missing database" "$work/missing.log" "database"

# Run the four-state check on its stand-in tops
for entry in "fourstate_unreset|dec_valid known" "fourstate_unparsed|icarus compile"; do
  name=${entry%%|*}
  echo "selftest: four-state check on $name"
  RTL_FILES=$cases/$name.sv WORK=$work/$name checks/fourstate.sh >"$work/$name.log" 2>&1
  echo "exit status $?" >>"$work/$name.log"
  judge "$name" "$work/$name.log" "${entry#*|}"
done

echo "$passed passed, $failed failed"
exit $((failed > 0))
