#!/usr/bin/env bash
# Usage: tests/unit/run_lockstep.sh --release COMMIT [--rtl DIR] [--work DIR]
#   [--bench grid|delay|ifft]... [SEED...]
# COMMIT is release 2.1's. FOUR_STATE_SIM is the four-state simulator command, taking
# "-f FILE --top TOP --seed N". There is no two-state run, because the comparison relies on the
# unknowns of the memory models.
set -euo pipefail

release=
suffix=_r21

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/lockstep
rtl=$root/rtl
work=$build/current
benches=()
seeds=()

fail() {
  echo "lockstep: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --release) [ $# -ge 2 ] || fail "--release needs a commit"; release=$2; shift 2 ;;
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --work) work=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
    --bench) benches+=("$2"); shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) seeds+=("$1"); shift ;;
  esac
done
[ -n "$release" ] || fail "no --release COMMIT given"
if [ ${#benches[@]} -eq 0 ]; then
  benches=(grid delay ifft)
fi
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

if [ -z "${FOUR_STATE_SIM:-}" ] || ! command -v "${FOUR_STATE_SIM%% *}" > /dev/null; then
  fail "simulator not found (FOUR_STATE_SIM='${FOUR_STATE_SIM:-}')"
fi

# units of each bench, in compile order
grid_units=(cfr_clock_gate cfr_sram_256x256 cfr_grid_buffer)
delay_units=(cfr_clock_gate cfr_sram_256x256 cfr_sram_256x128 cfr_sram_256x64 cfr_sram_rf128x64
  cfr_sram_rf64x64 cfr_ifft_ram_delay cfr_ifft_delay)
ifft_units=("${delay_units[@]}" cfr_twiddle_rom cfr_twiddle_table cfr_ifft_counter cfr_ifft_stage
  cfr_ifft_rotator cfr_ifft_pair cfr_ifft)
models=(tb/cells/ICGx2_ASAP7_75t_L.sv tb/macros/fakeram7_256x256.sv tb/macros/fakeram_256x128.sv
  tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv)

for unit in "${ifft_units[@]}" cfr_grid_buffer; do
  [ -f "$rtl/$unit.sv" ] || fail "$rtl/$unit.sv missing"
done
for model in "${models[@]}"; do
  [ -f "$root/$model" ] || fail "$root/$model missing"
done

# release 2.1's units
command -v git > /dev/null || fail "git not found, release $release cannot be read"
git -C "$root" rev-parse --verify --quiet "$release^{commit}" > /dev/null \
  || fail "commit $release is not in the repository"

mkdir -p "$work"
old=$work/old
rm -rf "$old"
mkdir -p "$old"
for unit in "${ifft_units[@]}" cfr_grid_buffer; do
  git -C "$root" show "$release:rtl/$unit.sv" > "$old/$unit.sv" || fail "rtl/$unit.sv not in $release"
done

declared() {
  sed -nE 's/^[[:space:]]*module[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "$@"
}

names=$(declared "$old"/*.sv | sort -u)
[ -n "$names" ] || fail "no module declarations in $old"
pattern=$(echo "$names" | paste -sd '|')
sed -i -E "s/\\b($pattern)\\b/\\1$suffix/g" "$old"/*.sv

# every declaration and every instance of an old unit must carry the suffix
stray=$(declared "$old"/*.sv | grep -v "$suffix\$" || true)
[ -z "$stray" ] || fail "modules left without $suffix: $stray"
for name in $names; do
  if grep -qwE "$name" "$old"/*.sv; then
    fail "$name still named without $suffix in $old"
  fi
done

# file lists
write_list() {
  local bench=$1
  shift
  {
    for unit in "$@"; do
      echo "$old/$unit.sv"
    done
    for unit in "$@"; do
      echo "$rtl/$unit.sv"
    done
    for model in "${models[@]}"; do
      echo "$root/$model"
    done
    echo "$root/tests/unit/lockstep_${bench}_tb.sv"
  } > "$work/$bench.f"
}
write_list grid "${grid_units[@]}"
write_list delay "${delay_units[@]}"
write_list ifft "${ifft_units[@]}"

# a run passes only on its closing line with no mismatches, no failed guard and a clean exit,
# and the delay bench also on a clean closing line for each of its eleven lines
check_log() {
  local bench=$1
  local log=$2
  local lines=11
  if [ "$bench" = delay ]; then
    lines=$(grep -cE "^lockstep delay [0-9]+: [1-9][0-9]* cycles compared, 0 mismatches\$" "$log" || true)
  fi
  if ! grep -Eq "^lockstep $bench: [0-9]+ cycles compared, 0 mismatches\$" "$log" \
      || grep -q "^lockstep $bench.*: FAIL" "$log" || [ "$lines" -ne 11 ]; then
    echo "lockstep_${bench}_tb: FAIL $(basename "$log")"
    return 1
  fi
}

cd "$root"
status=0
for bench in "${benches[@]}"; do
  [ -f "$work/$bench.f" ] || fail "unknown bench $bench"
  for seed in "${seeds[@]}"; do
    log=$work/${bench}_seed$seed.log
    began=$SECONDS
    run_status=0
    $FOUR_STATE_SIM -f "$work/$bench.f" --top "lockstep_${bench}_tb" --seed "$seed" > "$log" 2>&1 \
      || run_status=$?
    if [ $run_status -ne 0 ]; then
      echo "lockstep_${bench}_tb: simulator exit $run_status, see $log"
      status=1
    fi
    check_log "$bench" "$log" || status=1
    closing=$(grep -E "^lockstep $bench: [0-9]+ cycles compared" "$log" | tail -n 1 || true)
    echo "four-state $bench seed $seed ($((SECONDS - began)) s): ${closing:-no closing line}"
  done
done

exit $status
