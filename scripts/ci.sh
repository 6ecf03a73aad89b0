#!/usr/bin/env bash
# continuous integration steps; each step is counted, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
source scripts/steps.sh

results=build/flow/results/asap7/coot_hzp/base
logs=build/flow/logs/asap7/coot_hzp/base
: > "$out/started"

# signoff's verdict line: PARTIAL means every check that was run passed
verdict_ok() {
  local log="$1"
  grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -q '^FAIL ' "$log"
}

passed_step() {
  [[ " ${failed_steps[*]} " != *" $1 "* ]]
}

# steps whose input a failed step should have made are counted as failed
not_run() {
  local cause="$1" name
  shift
  for name in "$@"; do
    echo "not run: $cause failed" > "$out/$name.log"
    record "$name" 1
  done
}

function_signoff() {
  signoff run signoff/coot_hzp.toml --only lock,design,bench,coverage,mutants \
    --out "$out/function" > "$out/function_signoff.out" 2>&1
  cat "$out/function_signoff.out"
  verdict_ok "$out/function_signoff.out"
}

# The early sign-off reads the global placement and runs beside resizing and
# detailed placement. That database is whole once the flow has moved the
# stage's log into place. It gives the same items and figures as the legal
# placement, but the tap rule skips the few cells that are not yet on a row.
early_signoff() {
  local flow="$1" placed="$results/3_3_place_gp.odb"
  until [ "$logs/3_3_place_gp.log" -nt "$out/started" ] || ! kill -0 "$flow" 2>/dev/null; do
    sleep 5
  done
  if [ ! -s "$placed" ]; then
    echo "no global placement in $placed"
    return 1
  fi
  signoff run signoff/coot_hzp.toml --early "$placed" --out "$out/early" > "$out/early_signoff.out" 2>&1
  cat "$out/early_signoff.out"
  verdict_ok "$out/early_signoff.out"
}

# function, coverage and mutants, and the model and RTL checks, run beside the flow
start function_signoff function_signoff
start model_self_test python3 model/hzp_model.py --self-test
start model_fault bash -c '! python3 model/hzp_model.py --self-test --inject negative-zero'
start lanes_check make --no-print-directory lanes-check
start reset_xcheck make --no-print-directory reset-xcheck
start reset_xcheck_fault make --no-print-directory reset-xcheck-fault

# the constraint checks of synthesis run beside the floorplan and placement
step synthesis make --no-print-directory ci-synth
if passed_step synthesis; then
  start constraints_func make --no-print-directory ci-constraints-func
  start constraints_scan_shift make --no-print-directory ci-constraints-scan_shift
  start flow_place make --no-print-directory place
  start early_signoff early_signoff "${started[flow_place]}"
  finish flow_place

  # checks of the legal placement
  if passed_step flow_place; then
    start check_floorplan make --no-print-directory check-floorplan
    start check_floorplan_fault make --no-print-directory check-floorplan-fault
    start vt_mix make --no-print-directory vt-mix
    finish check_floorplan check_floorplan_fault vt_mix
  else
    not_run flow_place check_floorplan check_floorplan_fault vt_mix
  fi
  finish constraints_func constraints_scan_shift early_signoff
else
  not_run synthesis constraints_func constraints_scan_shift flow_place early_signoff \
    check_floorplan check_floorplan_fault vt_mix
fi

finish model_self_test model_fault lanes_check reset_xcheck reset_xcheck_fault
echo "=== function_signoff (waiting)"
finish function_signoff
cat "$out/function_signoff.out"

# end of each step, counted from the start of the run
echo "=== step ends"
begun=$(stat -c %Y "$out/started")
for log in "$out"/*.log; do
  ended=$(( $(stat -c %Y "$log") - begun ))
  printf '%5d %-24s %2d:%02d\n' $ended "$(basename "$log" .log)" $((ended / 60)) $((ended % 60))
done | sort -n | cut -c7-

summary
