#!/usr/bin/env bash
# usage: tests/unit/run_loop.sh [--quick] [--seed N]
# FOUR_STATE_SIM is a simulator command that takes "-F FILE --top TOP -GP=N --seed N" and runs
# the same benches in four states; without it those runs count as failed.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/unit/loop
mkdir -p "$out"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

run_bench() {
  local bench=$1
  local vectors=$2
  local label=$3
  local build="$out/verilator/$label"
  local parameters=()
  if [ $# -gt 3 ]; then
    parameters=("-GP=$4")
  fi

  rm -rf "$build"
  mkdir -p "$build"
  verilator --binary --timing --build-jobs 4 "${parameters[@]}" --top-module "$bench" \
    -Mdir "$build" -o sim -F "tests/unit/$bench.f" > "$out/$label.verilator.log" 2>&1 \
    && "$build/sim" "+vectors=$vectors" >> "$out/$label.verilator.log" 2>&1
  record $? "$label in Verilator"
  grep -h "mismatches" "$out/$label.verilator.log"

  if [ -z "${FOUR_STATE_SIM:-}" ]; then
    record 1 "$label in four states (FOUR_STATE_SIM unset)"
    return
  fi
  $FOUR_STATE_SIM -F "tests/unit/$bench.f" --top "$bench" "${parameters[@]}" --seed 1 \
    "+vectors=$vectors" > "$out/$label.four_state.log" 2>&1
  record $? "$label in four states"
  grep -h "mismatches" "$out/$label.four_state.log"
}

# generated table is current
python3 scripts/gen_excess_rom.py --output "$out/cfr_excess_rom.sv"
diff -q rtl/cfr_excess_rom.sv "$out/cfr_excess_rom.sv" > /dev/null
record $? "excess table matches scripts/gen_excess_rom.py"

if python3 tests/unit/loop_vectors.py --output "$out" "$@"; then
  run_bench tone_gen_tb "$out/tone" tone_gen
  for p in 2 3 4; do
    run_bench peak_finder_tb "$out/p$p" "peak_finder_p$p" "$p"
    run_bench excess_tb "$out/p$p" "excess_p$p" "$p"
    run_bench tone_sum_tb "$out/p$p" "tone_sum_p$p" "$p"
  done
else
  record 1 "vector generation"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
