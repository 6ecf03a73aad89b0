#!/usr/bin/env bash
# continuous integration steps; each step is counted, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# signoff's verdict line: PARTIAL means every check that was run passed
verdict_ok() {
  local log="$1"
  grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -q '^FAIL ' "$log"
}

function_signoff() {
  signoff run signoff/coot_hzp.toml --only lock,design,bench,coverage,mutants \
    --out "$out/function" > "$out/function_signoff.out" 2>&1
  cat "$out/function_signoff.out"
  verdict_ok "$out/function_signoff.out"
}

early_signoff() {
  signoff run signoff/coot_hzp.toml --early "$1" --out "$out/early" > "$out/early_signoff.out" 2>&1
  cat "$out/early_signoff.out"
  verdict_ok "$out/early_signoff.out"
}

# function, coverage and mutants run beside the flow
function_signoff > /dev/null 2>&1 &
function_pid=$!

step model_self_test python3 model/hzp_model.py --self-test
step model_fault bash -c '! python3 model/hzp_model.py --self-test --inject negative-zero'
step lanes_check make --no-print-directory lanes-check
step reset_xcheck make --no-print-directory reset-xcheck
step reset_xcheck_fault make --no-print-directory reset-xcheck-fault
step flow_place make --no-print-directory place
placed=build/flow/results/asap7/coot_hzp/base/3_place.odb
step check_floorplan make --no-print-directory check-floorplan
step check_floorplan_fault make --no-print-directory check-floorplan-fault
step vt_mix make --no-print-directory vt-mix
step early_signoff early_signoff "$placed"

echo "=== function_signoff (waiting)"
if wait "$function_pid"; then
  echo "pass  function_signoff"
  passed=$((passed + 1))
else
  echo "FAIL  function_signoff (log: $out/function_signoff.out)"
  failed=$((failed + 1))
  failed_steps+=("function_signoff")
fi
cat "$out/function_signoff.out"

summary
