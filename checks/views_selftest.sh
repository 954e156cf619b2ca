#!/usr/bin/env bash
# View read-backs on damaged views
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
views=${VIEWS:-$root/build/flow/results/asap7/tornio_pdec/p32/views}
db=${DB:-$(dirname "$views")/6_final.odb}
shift_sdc=${SHIFT_SDC:-$(dirname "$views")/shift_flow.sdc}
work=${WORK:-$root/build/checks/views_selftest}
python=${PYTHON_EXE:-python3}
jobs_at_once=${JOBS:-2}
caught=0
missed=0

mkdir -p "$work" || exit 1
echo "views selftest: damaging copies of $views"

# Name, damage (- for none), read-back steps, expected lines
view_cases=(
  "baseline|-|files lef metal sdc spef gds supplies chains|"
  "lef_truncated|lef_truncated|lef|FAIL abstract read"
  "lef_m7_closed|lef_m7_closed|lef|FAIL reserved M7 tracks open,FAIL open M7 share"
  "lef_m7_opened|lef_m7_opened|metal|FAIL block M7 metal under the abstract's obstructions"
  "lef_pin_moved|lef_pin_moved|lef|FAIL signal pin edges and layers"
  "lib_pin_removed|lib_pin_removed|lef|FAIL pins of tornio_pdec_func_SS.lib"
  "sdc_unknown_port|sdc_unknown_port|sdc|FAIL constraints tornio_pdec_capture_SS.sdc"
  "spef_net_removed|spef_net_removed|spef|FAIL parasitics annotated"
  "gds_renamed|gds_renamed|gds|FAIL GDS top cell"
  "pg_unsupplied|pg_unsupplied|supplies|FAIL supply pins connected"
  "chains_swapped|chains_swapped|chains|FAIL chain 5"
  "chains_inversion|chains_inversion|chains|FAIL chain 2"
  "missing_view|missing_view|files supplies|FAIL view files,FAIL netlist with supply pins"
  "missing_folder|-|files lef|FAIL view files,FAIL abstract read"
)

# Damage a linked copy, then read it back
run_case() {
  local name=$1 damage=$2 steps=$3
  local copy=$views
  local log=$work/$name.log
  if [ "$name" = missing_folder ]; then
    copy=$work/$name/none
  elif [ "$damage" != - ]; then
    copy=$work/$name/views
    "$python" checks/views_damage.py --views "$views" --out "$copy" --damage "$damage" >"$log.damage" 2>&1 || {
      echo "damage script failed" >"$log"
      cat "$log.damage" >>"$log"
      return
    }
  fi
  env VIEWS="$copy" DB="$db" SHIFT_SDC="$shift_sdc" WORK="$work/$name/checks" STEPS="$steps" \
    checks/views.sh >"$log" 2>&1
  echo "exit status $?" >>"$log"
}

# A case is caught when each expected FAIL line is there, differs from the
# undamaged run's line, and the run exits non-zero
judge() {
  local name=$1 expected=$2
  local log=$work/$name.log
  local missing=""
  grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log" || missing="summary line"
  if [ -z "$expected" ]; then
    grep -q '^exit status 0$' "$log" || missing="${missing:+$missing, }a clean run"
  else
    IFS=, read -ra lines <<<"$expected"
    for line in "${lines[@]}"; do
      local found
      found=$(grep -m 1 "^$line" "$log")
      if [ -z "$found" ]; then
        missing="${missing:+$missing, }$line"
      elif grep -qxF "$found" "$work/baseline.log"; then
        missing="${missing:+$missing, }a change from the undamaged run in $line"
      fi
    done
    grep -q '^exit status [1-9]' "$log" || missing="${missing:+$missing, }non-zero exit"
  fi
  if [ -z "$missing" ] && [ -z "$expected" ]; then
    echo "PASS $name: clean"
    caught=$((caught + 1))
  elif [ -z "$missing" ]; then
    echo "PASS $name: caught"
    caught=$((caught + 1))
  else
    echo "FAIL $name: missing $missing (see $log)"
    missed=$((missed + 1))
  fi
}

# Run the undamaged views first, then the cases a few at a time
IFS='|' read -r name damage steps expected <<<"${view_cases[0]}"
echo "views selftest: $name"
run_case "$name" "$damage" "$steps"
judge "$name" "$expected"
pids=()
for entry in "${view_cases[@]:1}"; do
  IFS='|' read -r name damage steps expected <<<"$entry"
  echo "views selftest: $name"
  run_case "$name" "$damage" "$steps" &
  pids+=($!)
  if [ ${#pids[@]} -ge "$jobs_at_once" ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
done
wait
for entry in "${view_cases[@]:1}"; do
  IFS='|' read -r name damage steps expected <<<"$entry"
  judge "$name" "$expected"
done

# A model with the clock driver's delay counted in must fail the comparison
# with flat timing, which the undamaged model passes on the same flat run
echo "views selftest: model_driver, flat timing of func_FF"
name=model_driver
"$python" checks/views_damage.py --views "$views" --out "$work/$name/views" --damage model_driver \
  >"$work/$name.log.damage" 2>&1
env VIEWS="$work/$name/views" DB="$db" SHIFT_SDC="$shift_sdc" WORK="$work/$name/checks" STEPS=models \
  MODEL_VIEWS=func_FF checks/views.sh >"$work/$name.log" 2>&1
echo "exit status $?" >>"$work/$name.log"
python3 checks/views.py wrapper --netlist "$views/tornio_pdec.v" --out "$work/$name/wrapper.v" >/dev/null 2>&1
env SIDE=model MODE=func CORNER=FF VIEWS="$views" WRAPPER="$work/$name/wrapper.v" OUT="$work/$name/model_good.tsv" \
  sta -no_init -no_splash -threads 1 -exit checks/views_timing.tcl >"$work/$name/model_good.log" 2>&1
"$python" checks/views.py compare --view func_FF --tolerance "${TOLERANCE_PS:-18}" \
  --flat "$work/$name/checks/flat_func_FF.tsv" --model "$work/$name/model_good.tsv" >"$work/baseline_model.log" 2>&1
cat "$work/baseline_model.log" >>"$work/baseline.log"
if grep -q '^PASS func_FF setup at inputs' "$work/baseline_model.log"; then
  judge "$name" "FAIL func_FF setup at inputs,FAIL func_FF hold at inputs"
else
  echo "FAIL $name: the undamaged model does not pass on the same flat run (see $work/baseline_model.log)"
  missed=$((missed + 1))
fi

echo "$caught passed, $missed failed"
exit $((missed > 0))
