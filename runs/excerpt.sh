#!/usr/bin/env bash
# Write short excerpts of a whole `make signoff` run: the sign-off verdict
# lines, the ECO stage summaries, the shift stagger, IR drop per rail for
# both workloads with the worst instances, the views read-back and the own
# checks. Usage: runs/excerpt.sh LOG BUILD COMMIT > runs/excerpts/FILE.txt
# LOG is what make signoff printed; BUILD is that checkout's build folder.
set -euo pipefail
log=$1
build=$2
commit=$3
for file in "$log" "$build/signoff-runs/func/ir/VDD.log" "$build/signoff-runs/shift/ir/VDD.log"; do
  test -f "$file" || { echo "excerpt: no $file" >&2; exit 1; }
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
  local workload=$1
  for net in VDD VSS; do
    echo "-- $net"
    grep -E '^(Worstcase|Average|Percentage)' "$build/signoff-runs/$workload/ir/$net.log"
    echo "worst instances:"
    if [ "$net" = VDD ]; then worst "$build/signoff-runs/$workload/ir/$net.voltage.csv" ""; else
      worst "$build/signoff-runs/$workload/ir/$net.voltage.csv" r; fi
  done
}

echo "Excerpts of make signoff at $commit, written by runs/excerpt.sh from the run's output and reports"
section "sign-off verdict lines" \
  awk '/^signoff [0-9.a-z]+: tornio_pdec \(/ { on = 1 } on && /^(PASS|FAIL|OPEN|N\/A) / { print } on && /^SIGNOFF/ { print; exit }' "$log"
section "shift workload (power and IR)" \
  awk '/^signoff [0-9.a-z]+: tornio_pdec-shift / { on = 1 } on && /^(PASS|FAIL|OPEN) / { print } on && /^SIGNOFF/ { print substr($0, 1, 72) " ..."; exit }' "$log"
section "ECO stage" grep -E '^(ECO pass|  setup violators|  slew violations)' "$log"
section "shift stagger at FF" \
  awk '/^Shift arrivals at FF, nominal, (before|after) the stagger/ { table = 1; print; next }
       table && /^  group [0-9r]/ { print; next } { table = 0 }
       /^(Ring tree|Group [0-3]: spacing)/ { print }' "$log"
section "IR drop, peak decode" ir func
section "IR drop, shift with random fill" ir shift
section "views read-back" \
  awk '/^views: reading/ { on = 1 } on && /^(PASS|FAIL) (func|shift)_(SS|FF) / { print } on && /^[0-9]+ passed, [0-9]+ failed/ { print; exit }' "$log"
section "own checks" grep -E '^(PASS|FAIL) (shift spacing|hold buffer|SLVT|M7 tracks|chain lengths|func clock|largest scan group|chains traced|shift simulation|every chain)|^[0-9]+ passed, [0-9]+ failed|chains? (passed|failed)' "$log"
