#!/usr/bin/env bash
# Usage: tests/unit/run_regfile.sh [SEED...]
# FOUR_STATE_SIM is the four-state simulator command, taking "-f FILE --top TOP --seed N". The run
# fails without it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/regfile
mkdir -p "$build"
cd "$root"

seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

cat > "$build/files.f" <<LIST
--timescale 1ns/1ps
$root/rtl/cfr_clock_gate.sv
$root/rtl/cfr_sram_rf128x64.sv
$root/rtl/cfr_sram_rf64x64.sv
$root/tb/macros/fakeregfile_128x64.sv
$root/tb/macros/fakeregfile_64x64.sv
$root/tb/cells/ICGx2_ASAP7_75t_L.sv
$root/tests/unit/regfile_tb.sv
LIST

# a run passes only on its closing line with no failures
check_log() {
  local log=$1
  if ! grep -Eq '^regfile: [0-9]+ passed, 0 failed$' "$log"; then
    echo "regfile_tb: FAIL $(basename "$log")"
    return 1
  fi
}

verilator --binary --timing -j 4 --top-module regfile_tb --Mdir "$build/verilator" -o regfile_tb \
  -f "$build/files.f" > "$build/verilator_build.log" 2>&1 || { cat "$build/verilator_build.log"; exit 1; }

status=0
for seed in "${seeds[@]}"; do
  log=$build/verilator_seed$seed.log
  "$build/verilator/regfile_tb" +verilator+seed+"$seed" > "$log" 2>&1 || status=1
  check_log "$log" || status=1
  echo "verilator seed $seed: $(grep -E '^regfile: ' "$log" | tail -n 1)"
done

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "regfile_tb: FAIL four-state run not possible, FOUR_STATE_SIM is unset"
  exit 1
fi

for seed in "${seeds[@]}"; do
  log=$build/four_state_seed$seed.log
  $FOUR_STATE_SIM -f "$build/files.f" --top regfile_tb --seed "$seed" > "$log" 2>&1 || status=1
  check_log "$log" || status=1
  echo "four-state seed $seed: $(grep -E '^regfile: ' "$log" | tail -n 1)"
done

exit $status
