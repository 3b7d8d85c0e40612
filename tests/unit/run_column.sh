#!/usr/bin/env bash
# Usage: tests/unit/run_column.sh [--rtl DIR] [--work DIR] [SEED...]
# FOUR_STATE_SIM is the simulator command, taking "-f FILE --top TOP --seed N".
# SIM_FLAGS, when set, is added to every run (a plusarg, say).
set -euo pipefail
if [ -z "${FOUR_STATE_SIM:-}" ] || ! command -v "${FOUR_STATE_SIM%% *}" > /dev/null; then
  echo "column_tb: simulator not found (FOUR_STATE_SIM='${FOUR_STATE_SIM:-}')"
  echo "column_tb: FAIL"
  exit 1
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
build=$root/build/unit-b/column
seeds=()

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --work) build=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
    -*) echo "column_tb: unknown option $1"; echo "column_tb: FAIL"; exit 1 ;;
    *) seeds+=("$1"); shift ;;
  esac
done
mkdir -p "$build"

if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5 6 7 8)
fi

cat > "$build/column.f" <<LIST
--timescale 1ps/1ps
$rtl/cfr_sync.sv
$rtl/cfr_reset_sync.sv
$root/tb/cells/INVx1_ASAP7_75t_L.sv
$root/tb/cells/AO22x1_ASAP7_75t_L.sv
$rtl/cfr_config_sync.sv
$rtl/cfr_strobe.sv
$rtl/cfr_ring_node.sv
$root/tests/unit/column_tb.sv
LIST

status=0
for seed in "${seeds[@]}"; do
  log=$build/seed$seed.log
  (cd "$build" && timeout 600 $FOUR_STATE_SIM -f "$build/column.f" --top column_tb --seed "$seed" ${SIM_FLAGS:-}) > "$log" 2>&1 || status=1
  # a run passes only on its closing line with no failures and a clean exit
  grep -Eq '^column_tb: [0-9]+ passed, 0 failed$' "$log" || status=1
  grep -E '^column_tb: |FAIL' "$log" | tail -n 12 || true
done

if [ $status -eq 0 ]; then
  echo "column_tb: PASS"
else
  echo "column_tb: FAIL"
fi
exit $status
