#!/usr/bin/env bash
# Usage: tests/unit/run_ifft.sh [SEED...]
# FOUR_STATE_SIM is the four-state simulator command, taking "-f FILE --top TOP
# --seed N". The run fails without it, because the power-up check needs it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/ifft
mkdir -p "$build"
cd "$root"

seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

python3 tests/unit/ifft_vectors.py --output "$build"

cat > "$build/files.f" <<EOF
$root/rtl/cfr_clock_gate.sv
$root/rtl/cfr_sram_256x256.sv
$root/rtl/cfr_sram_256x128.sv
$root/rtl/cfr_sram_256x64.sv
$root/rtl/cfr_sram_rf128x64.sv
$root/rtl/cfr_sram_rf64x64.sv
$root/rtl/cfr_twiddle_rom.sv
$root/rtl/cfr_twiddle_table.sv
$root/rtl/cfr_ifft_counter.sv
$root/rtl/cfr_ifft_ram_delay.sv
$root/rtl/cfr_ifft_delay.sv
$root/rtl/cfr_ifft_stage.sv
$root/rtl/cfr_ifft_rotator.sv
$root/rtl/cfr_ifft_pair.sv
$root/rtl/cfr_ifft.sv
$root/tb/cells/ICGx2_ASAP7_75t_L.sv
$root/tb/macros/fakeram7_256x256.sv
$root/tb/macros/fakeram_256x128.sv
$root/tb/macros/fakeram_256x64.sv
$root/tb/macros/fakeregfile_128x64.sv
$root/tb/macros/fakeregfile_64x64.sv
$root/tests/unit/ifft_tb.sv
EOF

# a run passes only on its closing line with no failures and a clean exit
check_log() {
  local log=$1
  if ! grep -Eq '^ifft: [0-9]+ passed, 0 failed$' "$log"; then
    echo "ifft_tb: FAIL $(basename "$log")"
    return 1
  fi
}

verilator --binary --timing -j 4 --top-module ifft_tb --Mdir "$build/verilator" -o ifft_tb -f "$build/files.f" \
  > "$build/verilator_build.log" 2>&1 || { cat "$build/verilator_build.log"; exit 1; }

status=0
for seed in "${seeds[@]}"; do
  log=$build/verilator_seed$seed.log
  "$build/verilator/ifft_tb" +verilator+seed+"$seed" > "$log" 2>&1 || status=1
  check_log "$log" || status=1
  echo "verilator seed $seed: $(grep -E '^ifft: ' "$log" | tail -n 1)"
done

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "ifft_tb: FAIL four-state run not possible, FOUR_STATE_SIM is unset"
  exit 1
fi

for seed in "${seeds[@]}"; do
  log=$build/four_state_seed$seed.log
  $FOUR_STATE_SIM -f "$build/files.f" --top ifft_tb --seed "$seed" > "$log" 2>&1 || status=1
  check_log "$log" || status=1
  echo "four-state seed $seed: $(grep -E '^ifft: ' "$log" | tail -n 1)"
done

exit $status
