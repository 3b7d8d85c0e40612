#!/bin/bash
# landing checks: each step runs, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

signoff_verdict() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)( |$)'
}

mkdir -p build/ci

step model python3 model/test_model.py
step cases bash -c 'make cases >/dev/null && git diff --exit-code --stat tests/cases'
step function signoff_verdict signoff/cfr.toml build/ci/function --only lock,design,bench,coverage,mutants
step order make unit-order
step column make unit-column unit-column-cases
step regfile make unit-regfile
step sram make unit-sram unit-sram-cases
step activation make unit-activation unit-activation-cases
step ring make unit-ring
step excess make unit-excess unit-excess-cases
step loop make unit-loop unit-loop-cases
step lockstep make unit-lockstep unit-lockstep-cases
step formal make formal-delay formal-delay-cases
step reset-x make check-reset-x-rtl check-reset-x-cases
step place make place
step placed-design make check-place
step clock-gates make check-clock-gates check-clock-gates-cases CHECK_NETLIST=build/flow/results/asap7/cfr/base/3_place.v
step equivalence make equiv-place
step early bash -c 'signoff run signoff/cfr.toml --early build/flow/results/asap7/cfr/base/3_place.def --out build/ci/early | tee build/ci/early.log; [ ${PIPESTATUS[0]} -eq 0 ] && tail -n 1 build/ci/early.log | grep -Eq "^SIGNOFF PARTIAL( |\$)"'
step floorplan make check
step scan make check-scan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
