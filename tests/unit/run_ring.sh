#!/usr/bin/env bash
# Usage: tests/unit/run_ring.sh [SEED...]
# FOUR_STATE_SIM, when set, is a simulator command that takes "-f FILE --top TOP"
# and runs the same bench in four states.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/ring
mkdir -p "$build"

seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

cat > "$build/ring.f" <<EOF
--timescale 1ps/1ps
$root/rtl/cfr_sync.sv
$root/rtl/cfr_reset_sync.sv
$root/tb/cells/INVx1_ASAP7_75t_L.sv
$root/tb/cells/AO22x1_ASAP7_75t_L.sv
$root/rtl/cfr_ring_node.sv
$root/rtl/cfr_config_sync.sv
$root/tests/unit/ring_tb.sv
EOF

# a run passes only on its closing line with no failures and a clean exit
check_log() {
  local log=$1
  if ! grep -Eq '^ring_tb: [0-9]+ passed, 0 failed$' "$log"; then
    echo "ring_tb: FAIL $(basename "$log")"
    return 1
  fi
}

for top in cfr_ring_node cfr_config_sync; do
  verilator --lint-only -Wall --top-module "$top" \
    "$root/rtl/cfr_sync.sv" "$root/rtl/cfr_ring_node.sv" "$root/rtl/cfr_config_sync.sv"
done

verilator --binary --timing -j 2 --top-module ring_tb --Mdir "$build/obj" -o ring_tb -f "$build/ring.f" \
  > "$build/verilator_build.log" 2>&1 || { cat "$build/verilator_build.log"; exit 1; }

status=0
for seed in "${seeds[@]}"; do
  log=$build/verilator_seed$seed.log
  "$build/obj/ring_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || status=1
  check_log "$log" || status=1
  grep -E "^ring_tb: [0-9]+ passed" "$log" || true
done

if [ -n "${FOUR_STATE_SIM:-}" ]; then
  for seed in "${seeds[@]}"; do
    log=$build/four_state_seed$seed.log
    (cd "$build" && $FOUR_STATE_SIM -f "$build/ring.f" --top ring_tb --seed "$seed") > "$log" 2>&1 || status=1
    check_log "$log" || status=1
    grep -E "^ring_tb: [0-9]+ passed" "$log" || true
  done
else
  echo "ring_tb: four-state run not requested (FOUR_STATE_SIM unset)"
fi

exit $status
