#!/usr/bin/env bash
# Usage: tests/unit/run_sram.sh [--rtl DIR] [--work DIR] [SEED...]
# FOUR_STATE_SIM is the four-state simulator command, taking "-f FILE --top TOP --seed N". The run
# fails without it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
work=$root/build/unit/sram
seeds=()

fail() {
  echo "sram_tb: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --work) work=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) seeds+=("$1"); shift ;;
  esac
done
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

command -v verilator > /dev/null || fail "verilator not found"
if [ -z "${FOUR_STATE_SIM:-}" ] || ! command -v "${FOUR_STATE_SIM%% *}" > /dev/null; then
  fail "four-state simulator not found (FOUR_STATE_SIM='${FOUR_STATE_SIM:-}')"
fi

units=(cfr_clock_gate cfr_sram_256x256 cfr_sram_256x128 cfr_sram_256x64 cfr_sram_rf128x64 cfr_sram_rf64x64)
models=(tb/cells/ICGx2_ASAP7_75t_L.sv tb/macros/fakeram7_256x256.sv tb/macros/fakeram_256x128.sv
  tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv)

mkdir -p "$work"
{
  echo "--timescale 1ns/1ps"
  for unit in "${units[@]}"; do
    [ -f "$rtl/$unit.sv" ] || fail "$rtl/$unit.sv missing"
    echo "$rtl/$unit.sv"
  done
  for model in "${models[@]}"; do
    [ -f "$root/$model" ] || fail "$root/$model missing"
    echo "$root/$model"
  done
  echo "$root/tests/unit/sram_tb.sv"
} > "$work/files.f"

# a run passes only on its closing line with no failures, ten wrapper lines with checks and no
# errors, and a clean exit
check_log() {
  local log=$1
  local clean
  clean=$(grep -cE '^sram [a-z0-9]+ (gated|free): [1-9][0-9]* checks, 0 errors$' "$log" || true)
  if ! grep -Eq '^sram: 10 passed, 0 failed$' "$log" || [ "$clean" -ne 10 ]; then
    echo "sram_tb: FAIL $(basename "$log")"
    grep -E '^sram [a-z0-9]+ (gated|free): [0-9]+ checks, [1-9][0-9]* errors$' "$log" || true
    return 1
  fi
}

run() {
  local label=$1
  local log=$2
  shift 2
  local began=$SECONDS
  local run_status=0
  local closing
  "$@" > "$log" 2>&1 || run_status=$?
  if [ $run_status -ne 0 ]; then
    echo "sram_tb: $label exit $run_status, see $log"
    status=1
  fi
  check_log "$log" || status=1
  closing=$(grep -E '^sram: [0-9]+ passed' "$log" | tail -n 1 || true)
  echo "$label ($((SECONDS - began)) s): ${closing:-no closing line}"
}

cd "$root"
status=0

verilator --binary --timing -j 4 --top-module sram_tb --Mdir "$work/verilator" -o sram_tb \
  -f "$work/files.f" > "$work/verilator_build.log" 2>&1 || { cat "$work/verilator_build.log"; exit 1; }

for seed in "${seeds[@]}"; do
  run "verilator seed $seed" "$work/verilator_seed$seed.log" "$work/verilator/sram_tb" +verilator+seed+"$seed"
done

for seed in "${seeds[@]}"; do
  run "four-state seed $seed" "$work/four_state_seed$seed.log" \
    $FOUR_STATE_SIM -f "$work/files.f" --top sram_tb --seed "$seed"
done

exit $status
