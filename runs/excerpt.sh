#!/usr/bin/env bash
# Write short excerpts of a whole `make signoff` run: for release 1.0 and
# then for the flip limit ECO (release 1.1), the final database's MD5, the
# sign-off verdict lines, the worst slack per mode and corner, the ECO stage
# summaries, the shift stagger, IR drop per rail for both workloads with the
# worst instances, the views read-back and the own checks; for the ECO also
# the netlist patch and the frozen check.
# Usage: runs/excerpt.sh LOG BUILD COMMIT > runs/excerpts/FILE.txt
# LOG is what make signoff printed; BUILD is that checkout's build folder.
# The log is split at the first line of the ECO ("eco-src: applying"); a log
# without the ECO fails.
set -euo pipefail
log=$1
build=$2
commit=$3
runs=$build/signoff-runs
results=$build/flow/results/asap7/tornio_pdec
for file in "$log" "$results/p32/6_final.odb" "$results/flip_limit/6_final.odb"; do
  test -f "$file" || { echo "excerpt: no $file" >&2; exit 1; }
done
for run in func shift eco-func eco-shift; do
  for file in "$runs/$run/report.json" "$runs/$run/ir/VDD.log" "$runs/$run/ir/VSS.log"; do
    test -f "$file" || { echo "excerpt: no $file" >&2; exit 1; }
  done
done

# Split the log into the release's part and the ECO's part
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
split=$(grep -n -m1 '^eco-src: applying' "$log" | cut -d: -f1 || true)
test -n "$split" || { echo "excerpt: the log has no ECO part ('eco-src: applying')" >&2; exit 1; }
head -n $((split - 1)) "$log" > "$work/release.log"
tail -n +"$split" "$log" > "$work/eco.log"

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

echo "Excerpts of make signoff at $commit, written by runs/excerpt.sh from the run's output and reports"
echo
echo "######## Release 1.0"
section "final database" checksum p32/6_final.odb
section "sign-off verdict lines" verdicts tornio_pdec "$work/release.log"
section "worst slack per mode and corner" slack "$runs/func/report.json"
section "shift workload (power and IR)" verdicts tornio_pdec-shift "$work/release.log"
section "ECO stage" grep -E '^(ECO pass|  setup violators|  slew violations)' "$work/release.log"
section "shift stagger at FF" \
  awk '/^Shift arrivals at FF, nominal, (before|after) the stagger/ { table = 1; print; next }
       table && /^  group [0-9r]/ { print; next } { table = 0 }
       /^(Ring tree|Group [0-3]: spacing)/ { print }' "$work/release.log"
section "IR drop, peak decode" ir func
section "IR drop, shift with random fill" ir shift
section "views read-back" \
  awk '/^views: reading/ { on = 1 } on && /^(PASS|FAIL) (func|shift)_(SS|FF) / { print } on && /^[0-9]+ passed, [0-9]+ failed/ { print; exit }' "$work/release.log"
section "own checks" grep -E '^(PASS|FAIL) (shift spacing|hold buffer|SLVT|M7 tracks|chain lengths|func clock|largest scan group|chains traced|shift simulation|every chain)|^[0-9]+ passed, [0-9]+ failed|chains? (passed|failed)' "$work/release.log"

echo
echo "######## Release 1.1 (flip limit ECO)"
section "final database" checksum flip_limit/6_final.odb
section "netlist patch" grep -E '^(Comparator|Added [0-9]+ cells|Group [0-9]: [0-9]+ flops into chain|Routed [0-9]+ nets)' "$work/eco.log"
section "ECO stage" grep -E '^(ECO pass|  setup violators|  slew violations)' "$work/eco.log"
section "sign-off verdict lines" verdicts tornio_pdec-flip_limit "$work/eco.log"
section "frozen check" items "$runs/eco-func/report.json" frozen
section "worst slack per mode and corner" slack "$runs/eco-func/report.json"
section "shift workload (power and IR)" verdicts tornio_pdec-flip_limit-shift "$work/eco.log"
section "IR drop, peak decode" ir eco-func
section "IR drop, shift with random fill" ir eco-shift
section "views read-back" \
  awk '/^views: reading/ { on = 1 } on && /^(PASS|FAIL) (func|shift)_(SS|FF) / { print } on && /^[0-9]+ passed, [0-9]+ failed/ { print; exit }' "$work/eco.log"
section "own checks" grep -E '^(PASS|FAIL) (shift spacing|hold buffer|SLVT|M7 tracks|chain lengths|func clock|largest scan group|chains traced|shift simulation|every chain)|^[0-9]+ passed, [0-9]+ failed|chains? (passed|failed)' "$work/eco.log"
