#!/usr/bin/env bash
# usage: tests/unit/run_loop.sh [--quick] [--seed N] [--rtl DIR] [--work DIR] [--only STEP]...
# STEP is table (rtl's cfr_excess_rom.sv against scripts/gen_excess_rom.py), tone_gen,
# peak_finder, excess or tone_sum; without --only all five run.
# FOUR_STATE_SIM is a simulator command that takes "-f FILE --top TOP -GP=N --seed N" and runs
# the same benches in four states. A bench step fails without it or without verilator.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
out=$root/build/unit/loop
steps=()
vector_options=()

fail() {
  echo "loop: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --quick) vector_options+=(--quick); shift; continue ;;
    --rtl|--work|--only|--seed) [ -n "${2:-}" ] || fail "$1 needs a value" ;;
    *) fail "unknown option $1" ;;
  esac
  case $1 in
    --rtl) [ -d "$2" ] || fail "no RTL folder '$2'"; rtl=$(cd "$2" && pwd) ;;
    --work) out=$(mkdir -p "$2" && cd "$2" && pwd) || fail "no work folder '$2'" ;;
    --only) steps+=("$2") ;;
    --seed) vector_options+=(--seed "$2") ;;
  esac
  shift 2
done

cd "$root"

benches=0
for step in ${steps[@]+"${steps[@]}"}; do
  case $step in
    table) ;;
    tone_gen|peak_finder|excess|tone_sum) benches=1 ;;
    *) fail "unknown step '$step'" ;;
  esac
done
[ ${#steps[@]} -eq 0 ] && benches=1

selected() {
  local step
  [ ${#steps[@]} -eq 0 ] && return 0
  for step in "${steps[@]}"; do
    [ "$step" = "$1" ] && return 0
  done
  return 1
}

command -v python3 > /dev/null || fail "python3 not found"
if [ $benches -eq 1 ]; then
  command -v verilator > /dev/null || fail "verilator not found"
  if [ -z "${FOUR_STATE_SIM:-}" ] || ! command -v "${FOUR_STATE_SIM%% *}" > /dev/null; then
    fail "four-state simulator not found (FOUR_STATE_SIM='${FOUR_STATE_SIM:-}')"
  fi
fi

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

# the bench's file list with absolute paths, the RTL taken from $rtl
file_list() {
  local bench=$1
  local line
  local path
  [ -f "tests/unit/$bench.f" ] || { echo "tests/unit/$bench.f missing"; return 1; }
  : > "$out/$bench.f"
  while read -r line; do
    [ -n "$line" ] || continue
    case $line in
      ../../rtl/*) path=$rtl/${line#../../rtl/} ;;
      *) path=$(realpath -m "tests/unit/$line") ;;
    esac
    [ -f "$path" ] || { echo "$path missing"; return 1; }
    echo "$path" >> "$out/$bench.f"
  done < "tests/unit/$bench.f"
}

# a run passes only on a clean exit and its closing line with every case checked and no mismatch
judge() {
  local status=$1
  local bench=$2
  local log=$3
  local label=$4
  local closing
  closing=$(grep -E "^$bench( P=[0-9]+)?: [0-9]+ [a-z]+, [0-9]+ mismatches$" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && echo "$closing" | grep -Eq ': [1-9][0-9]* [a-z]+, 0 mismatches$'; then
    record 0 "$label"
  else
    record 1 "$label (exit $status, see $log)"
  fi
  echo "${closing:-no closing line}"
}

run_bench() {
  local bench=$1
  local vectors=$2
  local label=$3
  local build="$out/verilator/$label"
  local log
  local status
  local parameters=()
  if [ $# -gt 3 ]; then
    parameters=("-GP=$4")
  fi

  log=$out/$label.verilator.log
  rm -rf "$build"
  mkdir -p "$build"
  status=0
  file_list "$bench" > "$log" 2>&1 \
    && verilator --binary --timing --build-jobs 4 ${parameters[@]+"${parameters[@]}"} --top-module "$bench" \
      -Mdir "$build" -o sim -f "$out/$bench.f" >> "$log" 2>&1 \
    && timeout 1800 "$build/sim" "+vectors=$vectors" >> "$log" 2>&1 || status=$?
  judge $status "$bench" "$log" "$label in Verilator"

  log=$out/$label.four_state.log
  mkdir -p "$out/four_state"
  status=0
  file_list "$bench" > "$log" 2>&1 \
    && (cd "$out/four_state" && timeout 1800 $FOUR_STATE_SIM -f "$out/$bench.f" --top "$bench" \
      ${parameters[@]+"${parameters[@]}"} --seed 1 "+vectors=$vectors") >> "$log" 2>&1 || status=$?
  judge $status "$bench" "$log" "$label in four states"
}

# generated table
if selected table; then
  generated=$out/cfr_excess_rom.sv
  rm -f "$generated"
  python3 scripts/gen_excess_rom.py --output "$generated" \
    && diff "$rtl/cfr_excess_rom.sv" "$generated" | head -n 20
  record $? "excess table matches scripts/gen_excess_rom.py ($rtl/cfr_excess_rom.sv)"
fi

if [ $benches -eq 1 ]; then
  if python3 tests/unit/loop_vectors.py --output "$out" ${vector_options[@]+"${vector_options[@]}"}; then
    if selected tone_gen; then
      run_bench tone_gen_tb "$out/tone" tone_gen
    fi
    for p in 2 3 4; do
      if selected peak_finder; then
        run_bench peak_finder_tb "$out/p$p" "peak_finder_p$p" "$p"
      fi
      if selected excess; then
        run_bench excess_tb "$out/p$p" "excess_p$p" "$p"
      fi
      if selected tone_sum; then
        run_bench tone_sum_tb "$out/p$p" "tone_sum_p$p" "$p"
      fi
    done
  else
    record 1 "vector generation"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
