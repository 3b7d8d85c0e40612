#!/usr/bin/env bash
# Core smoke test: the whole block in Verilator on the test cases, then in the
# four-state simulator. Run from anywhere; build output goes to
# build/unit/core. CASES and FOUR_STATE_CASES override the case lists, and
# FOUR_STATE_SIM is the four-state simulator's command, which must be set.
set -euo pipefail
: "${FOUR_STATE_SIM:?set FOUR_STATE_SIM to the four-state simulator command}"

cd "$(dirname "$0")/../.."
build=build/unit/core
mkdir -p "$build"

all_cases="workload longshort saturate ties iterations thresholds classes commit"
passed=0
failed=0

files="$build/files.f"
{
  ls rtl/*.sv
  ls tb/macros/*.sv
  ls tb/cells/*.sv
  echo tests/unit/core_smoke_tb.sv
} > "$files"

if ! verilator --binary --timing --assert -j 4 --timescale 1ps/1ps --top-module core_smoke_tb \
    -Mdir "$build/obj" -o core_smoke -f "$files" > "$build/verilator.log" 2>&1; then
  cat "$build/verilator.log"
  echo "core: 0 passed, 1 failed"
  exit 1
fi

run() {
  local log=$1
  shift
  if "$@" > "$log" 2>&1 && grep -q "^case .* passed$" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^case|^core reset|latency|period|STATUS|rror|atal" "$log" || true
}

for case in ${CASES-$all_cases}; do
  run "$build/$case.log" "$build/obj/core_smoke" +case="$case"
done

# stalls on both streams, so the credit and the held closing beat are exercised
run "$build/workload_stalls.log" "$build/obj/core_smoke" +case=workload +gaps=20 +stalls=30

# a core reset in the second output burst ends it without tlast, and the case runs again
run "$build/workload_reset.log" "$build/obj/core_smoke" +case=workload +midreset=5000

for case in ${FOUR_STATE_CASES-$all_cases}; do
  run "$build/four_state_$case.log" $FOUR_STATE_SIM -f "$files" --top core_smoke_tb --seed 1 --timescale 1ps/1ps +case="$case"
done
run "$build/four_state_workload_reset.log" $FOUR_STATE_SIM -f "$files" --top core_smoke_tb --seed 1 --timescale 1ps/1ps \
  +case=workload +midreset=5000

echo "core: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
