#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
work=$root/build/formal
release=2901091
cases=0
limit=${FORMAL_TIMEOUT:-900}
lengths=()
case_lengths=(3 7 15)

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --work) work=$2; shift 2 ;;
    --release) release=$2; shift 2 ;;
    --cases) cases=1; shift ;;
    -*) echo "run_delay.sh: unknown option $1" >&2; exit 2 ;;
    *) lengths+=("$1"); shift ;;
  esac
done
if [ ${#lengths[@]} -eq 0 ]; then
  lengths=(3 7 15 31 63)
  # the counterexamples of the altered copies lie two steps a word deep, and their search
  # outgrows the proof: 15 words take about a minute a case
  [ "$cases" -eq 0 ] || lengths=("${case_lengths[@]}")
fi

for length in "${lengths[@]}"; do
  if ! [[ $length =~ ^[0-9]+$ ]] || [ "$length" -lt 3 ] || [ "$length" -gt 63 ]; then
    echo "run_delay.sh: $length is not a line of words (3 to 63)" >&2
    exit 2
  fi
done

mkdir -p "$work"
work=$(cd "$work" && pwd)

# release line, renamed so that both lines elaborate side by side
git -C "$root" show "$release:rtl/cfr_ifft_delay.sv" \
  | sed 's/^module cfr_ifft_delay /module cfr_ifft_delay_release /' > "$work/release_delay.sv"
if [ "$(grep -c '^module cfr_ifft_delay_release ' "$work/release_delay.sv")" -ne 1 ] \
  || ! grep -q 'end else if (LENGTH < 64) begin : g_registers' "$work/release_delay.sv"; then
  echo "run_delay.sh: release $release has no shift register of words" >&2
  exit 1
fi

# run_job NAME DELAY_FILE LENGTH DEPTH sets status, seconds, failed_step and failed_line
run_job() {
  local job=$work/$1
  rm -rf "$job"
  mkdir -p "$job"
  cp "$2" "$job/cfr_ifft_delay.sv"
  cp "$rtl/cfr_clock_gate.sv" "$root/tb/cells/ICGx2_ASAP7_75t_L.sv" "$root/tests/formal/delay_equal.sv" \
    "$work/release_delay.sv" "$job/"

  # The release line is read as a memory, so memory_map turns it into registers, because the
  # solver took minutes on the array form. Its read trees keep undriven leaves past the last
  # word, which are never selected. Plain opt must not run here, because it emptied the model.
  # z3 closes the induction of 63 words far sooner than yices, and yices finds the deep
  # counterexamples far sooner than z3.
  cat > "$job/delay_equal.sby" <<EOF
[options]
mode prove
multiclock on
depth $4
timeout $limit

[engines]
smtbmc --induction z3
smtbmc --basecase yices

[script]
read_slang -G LENGTH=$3 --top delay_equal ICGx2_ASAP7_75t_L.sv cfr_clock_gate.sv cfr_ifft_delay.sv release_delay.sv delay_equal.sv
prep -top delay_equal
memory_map
opt_clean

[files]
ICGx2_ASAP7_75t_L.sv
cfr_clock_gate.sv
cfr_ifft_delay.sv
release_delay.sv
delay_equal.sv
EOF

  local start=$SECONDS
  (cd "$job" && timeout $((limit + 120)) sby -f delay_equal.sby -d run > sby.log 2>&1) || true
  seconds=$((SECONDS - start))

  status=ERROR
  if [ -f "$job/run/status" ]; then
    status=$(awk 'NR == 1 { print $1 }' "$job/run/status")
  fi

  # a latch for every gate and a register for every word of both lines, or the model is empty
  local model=$job/run/model/design.il latches=0 registers=0
  if [ -f "$model" ]; then
    latches=$(grep -c '^ *cell \$dlatch ' "$model" || true)
    registers=$(grep -c '^ *cell \$dff ' "$model" || true)
  fi
  if [ "$status" != ERROR ] && { [ "$latches" -ne $(($3 + 1)) ] || [ "$registers" -lt $((2 * $3)) ]; }; then
    status=EMPTY
  fi

  # first failed assertion of a trace from reset: its step and source line
  failed_step=
  failed_line=
  if grep -q 'summary: counterexample trace \[basecase\]: ' "$job/sby.log"; then
    local failure line
    failure=$(grep -m 1 'summary: *failed assertion .* at delay_equal.sv:[0-9.-]* step [0-9]*$' "$job/sby.log" || true)
    failed_step=$(echo "$failure" | grep -o '[0-9]*$' || true)
    line=$(echo "$failure" | sed -n 's/.* at delay_equal\.sv:\([0-9]*\)\..*/\1/p')
    if [ -n "$line" ]; then
      failed_line=$(sed -n "${line}p" "$job/delay_equal.sv" | sed 's/^ *//')
    fi
  fi
}

passed=0
failed=0

# proofs of the working line
if [ "$cases" -eq 0 ]; then
  for length in "${lengths[@]}"; do
    run_job "proof/$length" "$rtl/cfr_ifft_delay.sv" "$length" 6
    if [ "$status" = PASS ] && grep -q 'summary: successful proof by k-induction' "$work/proof/$length/sby.log"; then
      echo "formal delay $length: proved by k-induction in $seconds s"
      passed=$((passed + 1))
    else
      echo "formal delay $length: FAIL ($status after $seconds s, see $work/proof/$length/sby.log)"
      failed=$((failed + 1))
    fi
  done
  echo "formal delay: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# altered copies: three must end with a counterexample from reset, and the pointer without
# reset must still prove, because the reset edge itself takes the pointer back into range
altered=$work/altered
rm -rf "$altered"
mkdir -p "$altered"

alter() {
  mkdir -p "$altered/$1"
  cp "$rtl/cfr_ifft_delay.sv" "$altered/$1/"
  perl -0777 -pi -e "$2 or die \"$1: pattern not found\\n\"" "$altered/$1/cfr_ifft_delay.sv"
}

alter read-ahead 's/\Q{24{select[word]}}\E/{24{select[(word + LENGTH - 1) % LENGTH]}}/'
alter gate-misplaced 's/assign write = unit_enable & select\[word\];/assign write = unit_enable & select[word == 1 ? 2 : word];/'
alter wrap-power "s/end else if \\(pointer == LAST\\) begin/end else if (pointer == '1) begin/"
alter pointer-unreset 's/if \(!rst_n\) begin\n +pointer <= .0;\n +end else if \(pointer == LAST\)/if (pointer == LAST)/'

for length in "${lengths[@]}"; do
  # deep enough for reset and a turn of the pointer, one free clock cycle per two steps
  depth=$((2 * length + 6))

  for case in read-ahead gate-misplaced wrap-power; do
    run_job "cases/$case/$length" "$altered/$case/cfr_ifft_delay.sv" "$length" "$depth"
    if [ "$status" = FAIL ] && [ -n "$failed_step" ]; then
      echo "formal delay $length $case: counterexample at step $failed_step in $seconds s ($failed_line)"
      passed=$((passed + 1))
    else
      echo "formal delay $length $case: NOT REFUTED ($status after $seconds s, see $work/cases/$case/$length/sby.log)"
      failed=$((failed + 1))
    fi
  done

  run_job "cases/pointer-unreset/$length" "$altered/pointer-unreset/cfr_ifft_delay.sv" "$length" 6
  if [ "$status" = PASS ]; then
    echo "formal delay $length pointer-unreset: proved in $seconds s, as expected"
    passed=$((passed + 1))
  else
    echo "formal delay $length pointer-unreset: FAIL ($status after $seconds s, see $work/cases/pointer-unreset/$length/sby.log)"
    failed=$((failed + 1))
  fi
done

echo "formal delay cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
