#!/usr/bin/env bash
# Hand-off view read-backs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
views=${VIEWS:-$root/build/flow/results/asap7/tornio_pdec/p32/views}
db=${DB:-$(dirname "$views")/6_final.odb}
shift_sdc=${SHIFT_SDC:-$(dirname "$views")/shift_flow.sdc}
work=${WORK:-$root/build/checks/views}
steps=${STEPS:-files lef metal sdc spef gds supplies chains models}
model_views=${MODEL_VIEWS:-func_SS func_FF shift_SS shift_FF}
tolerance=${TOLERANCE_PS:-18}
python=${PYTHON_EXE:-python3}
openroad_cmd="openroad -no_init -no_splash -threads 1 -exit"
sta_cmd="sta -no_init -no_splash -threads 1 -exit"
passed=0
failed=0

mkdir -p "$work" || exit 1
echo "views: reading $views into $work"

# Run one read-back, show its verdicts and add them up. A run that ends
# without its summary line failed, whatever it printed before.
run() {
  local name=$1
  shift
  local log=$work/$name.log
  echo "views: $name"
  "$@" >"$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) |^    ' "$log"
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name ran: exit status $status without a summary, see $log"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + ${summary%% passed*}))
  local count=${summary#*, }
  failed=$((failed + ${count%% failed}))
  if [ "$status" -ne 0 ] && [ "${count%% failed}" -eq 0 ]; then
    echo "FAIL $name exit status: $status with no failed verdict"
    failed=$((failed + 1))
  fi
}

verdict() {
  echo "$1 $2: $3 ($4)"
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# Make the wrapper that instantiates the block
wrapper=$work/wrapper.v
"$python" checks/views.py wrapper --netlist "$views/tornio_pdec.v" --out "$wrapper" >"$work/wrapper.log" 2>&1 ||
  verdict FAIL "wrapper" "cannot make a top from $views/tornio_pdec.v" "the netlist's ports"

for step in $steps; do
  case $step in
    files)
      # Every view present and not empty
      echo "views: files"
      expected="tornio_pdec.gds tornio_pdec.lef tornio_pdec.v tornio_pdec_pg.v tornio_pdec.spef tornio_pdec.chains"
      for mode in func shift; do
        for corner in SS FF; do
          expected="$expected tornio_pdec_${mode}_$corner.lib tornio_pdec_${mode}_${corner}_hold.lib"
        done
      done
      for mode in func capture shift; do
        expected="$expected tornio_pdec_${mode}_SS.sdc tornio_pdec_${mode}_FF.sdc"
      done
      missing=""
      count=0
      for file in $expected; do
        count=$((count + 1))
        [ -s "$views/$file" ] || missing="$missing $file"
      done
      if [ -z "$missing" ]; then
        verdict PASS "view files" "$count present" "every view, not empty"
      else
        verdict FAIL "view files" "missing or empty:$missing" "every view, not empty"
      fi
      ;;
    lef)
      run lef env VIEWS="$views" WRAPPER="$wrapper" BUMPS=signoff/tornio_pdec.bumps.toml \
        $openroad_cmd checks/views_lef.tcl
      ;;
    metal)
      run metal env VIEWS="$views" DB="$db" $openroad_cmd checks/views_metal.tcl
      ;;
    sdc)
      for sdc in "$views"/tornio_pdec_{func,capture,shift}_{SS,FF}.sdc; do
        run "sdc_$(basename "$sdc" .sdc)" env SDC="$sdc" WRAPPER="$wrapper" $sta_cmd checks/views_sdc.tcl
      done
      ;;
    spef)
      run spef env VIEWS="$views" CORNER=SS $sta_cmd checks/views_spef.tcl
      ;;
    gds)
      run gds "$python" checks/views.py gds --gds "$views/tornio_pdec.gds" --lef "$views/tornio_pdec.lef"
      ;;
    supplies)
      run supplies "$python" checks/views.py supplies --netlist "$views/tornio_pdec.v" --supplied "$views/tornio_pdec_pg.v"
      ;;
    chains)
      run chains "$python" checks/views.py chains --netlist "$views/tornio_pdec.v" --chains "$views/tornio_pdec.chains"
      ;;
    models)
      # Flat timing takes about two minutes a view, so two run at a time
      echo "views: port timing of $model_views, flat and by the models"
      pids=()
      for view in $model_views; do
        mode=${view%_*}
        corner=${view#*_}
        for side in flat model; do
          rm -f "$work/${side}_$view.tsv"
          mode_sdc=$root/constraints/tornio_pdec_$mode.sdc
          [ "$mode" = shift ] && mode_sdc=$shift_sdc
          env SIDE=$side MODE="$mode" CORNER="$corner" VIEWS="$views" WRAPPER="$wrapper" MODE_SDC="$mode_sdc" \
            OUT="$work/${side}_$view.tsv" $sta_cmd checks/views_timing.tcl >"$work/${side}_$view.log" 2>&1 &
          pids+=($!)
          if [ ${#pids[@]} -ge 2 ]; then
            wait "${pids[0]}"
            pids=("${pids[@]:1}")
          fi
        done
      done
      wait
      for view in $model_views; do
        run "model_$view" "$python" checks/views.py compare --view "$view" --tolerance "$tolerance" \
          --flat "$work/flat_$view.tsv" --model "$work/model_$view.tsv"
      done
      ;;
    *)
      verdict FAIL "step $step" "unknown" "one of files lef metal sdc spef gds supplies chains models"
      ;;
  esac
done

echo "$passed passed, $failed failed"
exit $((failed > 0))
