#!/usr/bin/env bash
# Write short excerpts of a `make signoff` run: the final database's MD5, the
# chain-end check, the ECO, spare and port clock stages, the sign-off verdict
# lines, the worst slack per mode and corner, the port skew, the shift
# stagger, IR drop per rail for both workloads with the worst instances, the
# views read-back and the own checks.
# Usage: runs/excerpt.sh LOG BUILD COMMIT > runs/excerpts/FILE.txt
# LOG is what make signoff printed and BUILD that checkout's build folder.
set -euo pipefail
log=$1
build=$2
commit=$3
runs=$build/signoff-runs
results=$build/flow/results/asap7/tornio_pdec
for file in "$log" "$results/p32/6_final.odb"; do
  test -f "$file" || { echo "excerpt: no $file" >&2; exit 1; }
done
for run in func shift; do
  for file in "$runs/$run/report.json" "$runs/$run/ir/VDD.log" "$runs/$run/ir/VSS.log"; do
    test -f "$file" || { echo "excerpt: no $file" >&2; exit 1; }
  done
done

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
       on && /^(PASS|FAIL|OPEN|N\/A) / { print } on && /^SIGNOFF/ { print; exit }' "$file" |
    # The lock row's reason names the folder of the locked limits outside the
    # checkout; the excerpt says only that none was found there.
    sed -E 's#^(N/A +lock +)there is no [^ ]*/lock, so nothing was compared#\1no locked limits beside the checkout, so nothing was compared (reason shortened by runs/excerpt.sh)#'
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
section "final database" checksum p32/6_final.odb
section "chain ends" grep -E '^(Functional port registers|Chain ends moved|Offsets check|PASS offsets|FAIL offsets)' "$log"
section "ECO stage" grep -E '^(ECO pass|ECO setup round|  setup violators|  slew violations|  (slow|fast) setup)' "$log"
section "spare stage" grep -E '^(clusters.py: |Created [0-9]+ clusters|Largest displacement|Spares|Routed [0-9]+ tie nets)' "$log"
if [ -f "$results/p32/port_clock.swaps" ]; then
  section "port clock stage" grep -E '^Port clock ECO' "$log"
else
  printf '\n== port clock stage\nnone: this run had no port clock stage (no %s)\n' "$results/p32/port_clock.swaps"
fi
section "shift stagger at FF" \
  awk '/^Shift arrivals at FF, nominal, (before|after) the stagger/ { table = 1; print; next }
       table && /^  group [0-9r]/ { print; next } { table = 0 }
       /^(Ring tree|Group [0-3]: spacing)/ { print }' "$log"
section "sign-off verdict lines" verdicts tornio_pdec "$log"
section "worst slack per mode and corner" slack "$runs/func/report.json"
section "port skew" items "$runs/func/report.json" clocks
section "shift workload (power and IR)" verdicts tornio_pdec-shift "$log"
section "power" figures "$runs/func/report.json" power_mw
section "IR drop, peak decode" ir func
section "IR drop, shift with random fill" ir shift
section "views read-back" views "$log"
section "own checks" own_checks "$log"
section "spare check" grep -E '^(  [a-z0-9]+ +[A-Z0-9]+x[0-9]+_ASAP7|(PASS|FAIL) (spare|clusters|tie nets|distance)|kind |spares-check-selftest|[0-9]+ unused spares)' "$log"
section "make signoff steps" grep -E '^(signoff|own-checks): ' "$log"
