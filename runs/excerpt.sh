#!/usr/bin/env bash
# Write short excerpts of a whole `make signoff` run: for release 1.0, the
# flip limit ECO (release 1.1), the spare cell ECO (release 1.2) and the CRC
# flag ECO (release 1.3), the final database's MD5, the sign-off verdict lines, the worst slack per mode
# and corner, the ECO stage summaries, the shift stagger, IR drop per rail
# for both workloads with the worst instances, the views read-back and the
# own checks; for the ECOs also their own stage and the frozen check, and
# tables of release 1.1 against release 1.2 and of 1.2 against 1.3.
# Usage: runs/excerpt.sh LOG BUILD COMMIT > runs/excerpts/FILE.txt
# LOG is what make signoff printed; BUILD is that checkout's build folder,
# whose signoff-logs folder holds each release's sign-off output. LOG is
# split at the lines that start each release's sign-off; a log without them
# fails.
set -euo pipefail
log=$1
build=$2
commit=$3
runs=$build/signoff-runs
logs=$build/signoff-logs
results=$build/flow/results/asap7/tornio_pdec
for file in "$log" "$results/p32/6_final.odb" "$results/flip_limit/6_final.odb" "$results/spares/6_final.odb" \
            "$results/crc_flag/6_final.odb" "$logs/release_1.0.log" "$logs/release_1.1.log" "$logs/release_1.2.log" \
            "$logs/release_1.3.log"; do
  test -f "$file" || { echo "excerpt: no $file" >&2; exit 1; }
done
for run in func shift eco-func eco-shift spares-func spares-shift crc-func crc-shift; do
  for file in "$runs/$run/report.json" "$runs/$run/ir/VDD.log" "$runs/$run/ir/VSS.log"; do
    test -f "$file" || { echo "excerpt: no $file" >&2; exit 1; }
  done
done

# Split the log into each release's build
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
marker() {
  local line
  line=$(grep -n -m1 "^signoff: $1" "$log" | cut -d: -f1 || true)
  test -n "$line" || { echo "excerpt: the log has no line 'signoff: $1'" >&2; exit 1; }
  echo "$line"
}
first=$(marker "release 1.0 sign-off beside")
second=$(marker "release 1.1 sign-off beside")
third=$(marker "release 1.2 sign-off beside")
fourth=$(marker "release 1.3 sign-off")
head -n $((first - 1)) "$log" > "$work/build_1.0.log"
sed -n "$((first + 1)),$((second - 1))p" "$log" > "$work/build_1.1.log"
sed -n "$((second + 1)),$((third - 1))p" "$log" > "$work/build_1.2.log"
sed -n "$((third + 1)),$((fourth - 1))p" "$log" > "$work/build_1.3.log"

# Print the lines of a section, failing when it has none
section() {
  local title=$1
  shift
  local text
  text=$("$@")
  if [ -z "$text" ]; then
    echo "excerpt: nothing found for '$title'" >&2
    exit 1
  fi
  printf '\n== %s\n%s\n' "$title" "$text"
}

# The worst instances of a rail: lowest voltage on VDD, highest on VSS, fill
# cells, end caps and taps left out
worst() {
  local csv=$1 order=$2
  awk -F, 'NR > 1 && $1 !~ /^(FILLER|PHY_EDGE|TAP)/' "$csv" | sort -t, -k6,6g$order |
    awk -F, 'NR <= 5 { printf "  %-50s %s %s (%s, %s) %s V\n", $1, $2, $3, $4, $5, $6 }'
}

ir() {
  local run=$1
  for net in VDD VSS; do
    echo "-- $net"
    grep -E '^(Worstcase|Average|Percentage)' "$runs/$run/ir/$net.log"
    echo "worst instances:"
    if [ "$net" = VDD ]; then worst "$runs/$run/ir/$net.voltage.csv" ""; else
      worst "$runs/$run/ir/$net.voltage.csv" r; fi
  done
}

# The items of one check in a sign-off report, failing when the check is absent
items() {
  python3 - "$1" "$2" <<'PY'
import json, sys
report, check = sys.argv[1], sys.argv[2]
checks = json.load(open(report))["checks"]
if check not in checks:
    sys.exit(f"excerpt: {report} has no check {check}")
for item in checks[check]["items"]:
    print(f"{item['status']:5} {item['name']}: {item['text']}")
PY
}

slack() {
  items "$1" slack | grep -E ' (setup|hold)/'
}

checksum() {
  (cd "$results" && md5sum "$1")
}

verdicts() {
  local name=$1 file=$2
  awk -v name="$name" '$1 == "signoff" && $3 == name && $4 ~ /^\(/ { on = 1 }
       on && /^(PASS|FAIL|OPEN|N\/A) / { print } on && /^SIGNOFF/ { print; exit }' "$file"
}

# One release against the next, from both sign-off reports
compare() {
  python3 - "$runs/$1-func/report.json" "$runs/$2-func/report.json" \
    "$runs/$1-shift/report.json" "$runs/$2-shift/report.json" "$3" "$4" <<'PY'
import json, sys
before, after, before_shift, after_shift = (json.load(open(path))["figures"] for path in sys.argv[1:5])
first, second = sys.argv[5:7]
rows = []
for mode in ("func", "capture", "shift"):
    for check in ("setup", "hold"):
        for corner in ("SS", "TT", "FF"):
            rows.append((f"{check} {mode} {corner} (ps)", f"{check}_slack_{mode}_{corner}_ns", 1000.0, before, after))
for name, key in (("power, peak decode (mW)", "power_mw"), ("leakage, peak decode run (mW)", "leakage_power_mw")):
    rows.append((name, key, 1.0, before, after))
rows.append(("IR drop, peak decode, worst rail (%)", "ir_drop_pct", 1.0, before, after))
rows.append(("power, shift (mW)", "power_mw", 1.0, before_shift, after_shift))
rows.append(("IR drop, shift, worst rail (%)", "ir_drop_pct", 1.0, before_shift, after_shift))
rows.append(("placed cells", "placed_cells", 1.0, before, after))
rows.append(("cell area (um2)", "cell_area_um2", 1.0, before, after))
print(f"{'figure':40} {'release ' + first:>12} {'release ' + second:>12} {'change':>10}")
for name, key, scale, old, new in rows:
    if key not in old or key not in new:
        sys.exit(f"excerpt: no figure {key}")
    a, b = old[key] * scale, new[key] * scale
    print(f"{name:40} {a:12.3f} {b:12.3f} {b - a:+10.3f}")
PY
}

# Figures of one sign-off report, failing on a missing one
figures() {
  python3 - "$@" <<'PY'
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
for key in sys.argv[2:]:
    if key not in figures:
        sys.exit(f"excerpt: {sys.argv[1]} has no figure {key}")
    print(f"{key} {figures[key]:g}")
PY
}

own_checks() {
  grep -E '^(PASS|FAIL) (shift spacing|hold buffer|SLVT|M7 tracks|chain lengths|func clock|largest scan group|chains traced|shift simulation|every chain)|^[0-9]+ passed, [0-9]+ failed|chains? (passed|failed)' "$1"
}

views() {
  awk '/^views: reading/ { on = 1 } on && /^(PASS|FAIL) (func|shift)_(SS|FF) / { print } on && /^[0-9]+ passed, [0-9]+ failed/ { print; exit }' "$1"
}

echo "Excerpts of make signoff at $commit, written by runs/excerpt.sh from the run's output and reports"
echo
echo "######## Release 1.0"
section "final database" checksum p32/6_final.odb
section "sign-off verdict lines" verdicts tornio_pdec "$logs/release_1.0.log"
section "worst slack per mode and corner" slack "$runs/func/report.json"
section "shift workload (power and IR)" verdicts tornio_pdec-shift "$logs/release_1.0.log"
section "ECO stage" grep -E '^(ECO pass|  setup violators|  slew violations)' "$work/build_1.0.log"
section "shift stagger at FF" \
  awk '/^Shift arrivals at FF, nominal, (before|after) the stagger/ { table = 1; print; next }
       table && /^  group [0-9r]/ { print; next } { table = 0 }
       /^(Ring tree|Group [0-3]: spacing)/ { print }' "$work/build_1.0.log"
section "IR drop, peak decode" ir func
section "IR drop, shift with random fill" ir shift
section "views read-back" views "$logs/release_1.0.log"
section "own checks" own_checks "$logs/release_1.0.log"

echo
echo "######## Release 1.1 (flip limit ECO)"
section "final database" checksum flip_limit/6_final.odb
section "netlist patch" grep -E '^(Comparator|Added [0-9]+ cells|Group [0-9]: [0-9]+ flops into chain|Routed [0-9]+ nets)' "$work/build_1.1.log"
section "ECO stage" grep -E '^(ECO pass|  setup violators|  slew violations)' "$work/build_1.1.log"
section "sign-off verdict lines" verdicts tornio_pdec-flip_limit "$logs/release_1.1.log"
section "frozen check" items "$runs/eco-func/report.json" frozen
section "frozen figures" figures "$runs/eco-func/report.json" cells_added cells_moved cells_removed cells_resized nets_rerouted
section "worst slack per mode and corner" slack "$runs/eco-func/report.json"
section "shift workload (power and IR)" verdicts tornio_pdec-flip_limit-shift "$logs/release_1.1.log"
section "IR drop, peak decode" ir eco-func
section "IR drop, shift with random fill" ir eco-shift
section "views read-back" views "$logs/release_1.1.log"
section "own checks" own_checks "$logs/release_1.1.log"

echo
echo "######## Release 1.2 (spare cell ECO)"
section "final database" checksum spares/6_final.odb
section "spare cells" grep -E '^(clusters.py: |Created [0-9]+ clusters|Largest displacement|Routed [0-9]+ tie nets)' "$work/build_1.2.log"
section "sign-off verdict lines" verdicts tornio_pdec-spares "$logs/release_1.2.log"
section "frozen check" items "$runs/spares-func/report.json" frozen
section "frozen figures" figures "$runs/spares-func/report.json" cells_added cells_moved cells_removed cells_resized nets_rerouted
section "worst slack per mode and corner" slack "$runs/spares-func/report.json"
section "shift workload (power and IR)" verdicts tornio_pdec-spares-shift "$logs/release_1.2.log"
section "IR drop, peak decode" ir spares-func
section "IR drop, shift with random fill" ir spares-shift
section "release 1.1 against release 1.2" compare eco spares 1.1 1.2
section "views read-back" views "$logs/release_1.2.log"
section "own checks" own_checks "$logs/release_1.2.log"
section "spare check" grep -E '^(  [a-z0-9]+ +[A-Z0-9]+x[0-9]+_ASAP7|(PASS|FAIL) (spare|clusters|tie nets|distance)|kind |spares-check-selftest|[0-9]+ unused spares)' "$logs/release_1.2.log"

echo
echo "######## Release 1.3 (CRC flag ECO)"
section "final database" checksum crc_flag/6_final.odb
section "rewiring" grep -E '^(Chain [0-9]+, after position|Clock clk|Routed [0-9]+ nets|  spare_[0-9]+_[a-z0-9]+_[0-9]+/)' "$work/build_1.3.log"
section "sign-off verdict lines" verdicts tornio_pdec-crc_flag "$logs/release_1.3.log"
section "frozen check" items "$runs/crc-func/report.json" frozen
section "frozen figures" figures "$runs/crc-func/report.json" cells_added cells_moved cells_removed cells_resized nets_rerouted
section "equivalence" items "$runs/crc-func/report.json" equiv
section "worst slack per mode and corner" slack "$runs/crc-func/report.json"
section "shift workload (power and IR)" verdicts tornio_pdec-crc_flag-shift "$logs/release_1.3.log"
section "IR drop, peak decode" ir crc-func
section "IR drop, shift with random fill" ir crc-shift
section "release 1.2 against release 1.3" compare spares crc 1.2 1.3
section "views read-back" views "$logs/release_1.3.log"
section "own checks" own_checks "$logs/release_1.3.log"
section "spare check" grep -E '^(  used: |  [a-z0-9]+ +[0-9]+ +[0-9]+$|(PASS|FAIL) (spare|clusters|tie nets|distance)|kind |Inventory|[0-9]+ unused spares)' "$logs/release_1.3.log"
