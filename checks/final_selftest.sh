#!/usr/bin/env bash
# Final check self-test on bad inputs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
work=${WORK:-$root/build/checks/final_selftest}
cases=tests/cases/checks
openroad_cmd="openroad -no_init -no_splash -threads 4 -exit"
jobs_at_once=${JOBS:-4}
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

# Find a final database and its chain file to damage
flow_results=$root/build/flow/results/asap7/tornio_pdec/p32
source_db=${SOURCE_DB:-$root/build/checks/6_final.odb}
source_chains=${SOURCE_CHAINS:-$root/build/checks/tornio_pdec.chains}
if [ -z "${SOURCE_DB:-}" ] && [ ! -f "$source_db" ] && [ -f "$flow_results/6_final.odb" ]; then
  mkdir -p "$(dirname "$source_db")"
  cp "$flow_results/6_final.odb" "$source_db"
fi
if [ -z "${SOURCE_CHAINS:-}" ] && [ ! -f "$source_chains" ] && [ -f "$flow_results/tornio_pdec.chains" ]; then
  mkdir -p "$(dirname "$source_chains")"
  cp "$flow_results/tornio_pdec.chains" "$source_chains"
fi
echo "final selftest: damaging copies of $source_db with $source_chains"

# Make the bad side inputs: a chain file with a stray line, and a library
# folder without the TT sequential libraries
awk 'NR == 5 { print "  this line is not a chain entry" } { print }' "$source_chains" >"$work/unparsed.chains"
rm -rf "$work/libs"
mkdir -p "$work/libs"
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/*; do
  case $(basename "$lib") in
    asap7sc7p5t_SEQ_*_TT_*) ;;
    *) ln -s "$lib" "$work/libs/" ;;
  esac
done

# Name, damage (- for none), corners (none, all or a list), expected lines, settings
final_cases=(
  "baseline|-|all||"
  "hold_buffers|hold_buffers|none|FAIL hold buffer area|"
  "slvt|slvt|none|FAIL SLVT share|"
  "m7_wire|m7_wire|none|FAIL M7 strips free of block wires|"
  "m7_clear|m7_clear|none|PASS M7 strips free of block wires|"
  "m7_unreserved|m7_unreserved|none|FAIL M7 tracks reserved|"
  "group_merge|group_merge|none|FAIL largest scan group|"
  "clock_group|clock_group|none|FAIL chains inside one clock group|"
  "chain_drop|chain_drop|none|FAIL chain lengths,FAIL chains traced as listed|"
  "se_inverter|se_inverter|none|FAIL scan enables from scan_en|"
  "gate_tied|gate_tied|none|FAIL scan enables from scan_en|"
  "delay_line|delay_line|SS|FAIL shift spacing at SS|"
  "clock_late|clock_late|none|FAIL func clock insertion at SS,FAIL func clock skew per group at SS|FUNC_CORNERS=SS"
  "macro_late|macro_late|none|FAIL macro clock lead at FF|FUNC_CORNERS=FF"
  "missing_db|-|none|FAIL database|DB=$work/missing.odb"
  "missing_chains|-|none|FAIL chain file|CHAINS=$work/missing.chains"
  "unparsed_chains|-|none|FAIL chain file|CHAINS=$work/unparsed.chains"
  "missing_library|-|TT|FAIL shift at TT libraries|LIB_DIR=$work/libs"
  "no_sessions|-|none|FAIL clock sessions|"
)

# Run one case, damage then check
run_case() {
  local name=$1 damage=$2 corners=$3 settings=$4
  local log=$work/$name.log
  local db=$source_db
  if [ "$damage" != - ]; then
    db=$work/$name.odb
    DB=$source_db CHAINS=$source_chains DAMAGE=$damage OUT=$db \
      $openroad_cmd $cases/final_damage.tcl >"$log.damage" 2>&1 || {
      echo "damage script failed" >"$log"
      cat "$log.damage" >>"$log"
      return
    }
  fi
  local sessions=()
  case $corners in
    all) ;;
    none) sessions=(CORNERS= FUNC_CORNERS=) ;;
    *) sessions=(CORNERS="$corners" FUNC_CORNERS=) ;;
  esac
  # shellcheck disable=SC2086
  env DB="$db" CHAINS="$source_chains" WORK="$work/$name" "${sessions[@]}" $settings \
    $openroad_cmd checks/final.tcl >"$log" 2>&1
  echo "exit status $?" >>"$log"
  if [ "$damage" != - ]; then
    rm -f "$db"
  fi
}

# Judge a log. A FAIL line must also differ from the undamaged run's line,
# so a target that already fails there still has to react to the damage.
judge() {
  local name=$1 expected=$2
  local log=$work/$name.log
  local missing=""
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    missing="summary line"
  fi
  IFS=, read -ra lines <<<"$expected"
  for line in "${lines[@]}"; do
    local found
    found=$(grep -m 1 "^$line: " "$log")
    if [ -z "$found" ]; then
      missing="${missing:+$missing, }$line"
    elif [ "${line%% *}" = FAIL ] && grep -qxF "$found" "$work/baseline.log"; then
      missing="${missing:+$missing, }a change from the undamaged run in $line"
    fi
    if [ "${line%% *}" = FAIL ] && ! grep -q '^exit status [1-9]' "$log"; then
      missing="${missing:+$missing, }non-zero exit"
    fi
  done
  if [ -z "$missing" ]; then
    verdict PASS "$name" "caught" "$expected"
  else
    grep -E '^(FAIL|damage|exit status)' "$log" | head -n 20 | sed 's/^/    /'
    verdict FAIL "$name" "missing $missing" "$expected"
  fi
}

# Run the cases a few at a time
start=$(date +%s)
for entry in "${final_cases[@]}"; do
  IFS='|' read -r name damage corners expected settings <<<"$entry"
  echo "final selftest: $name"
  run_case "$name" "$damage" "$corners" "$settings" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
    wait -n
  done
done
wait
echo "final selftest: cases ran in $(($(date +%s) - start)) s"

# The undamaged run must finish and print its verdicts
echo "final selftest: undamaged run"
grep -E '^(PASS|FAIL) ' "$work/baseline.log" | sed 's/^/    /'
if grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$work/baseline.log" &&
   ! grep -q '^FAIL clock session ' "$work/baseline.log"; then
  verdict PASS "undamaged run" "finished, $(grep -E '^[0-9]+ passed' "$work/baseline.log")" "every session finished"
else
  verdict FAIL "undamaged run" "did not finish" "every session finished"
fi

for entry in "${final_cases[@]}"; do
  IFS='|' read -r name damage corners expected settings <<<"$entry"
  if [ "$name" != baseline ]; then
    judge "$name" "$expected"
  fi
done

echo "$passed passed, $failed failed"
exit $((failed > 0))
