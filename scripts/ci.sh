#!/usr/bin/env bash
# continuous integration: every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL"
  fi
}

signoff_verdict() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [[ $status -eq 0 ]] && grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

step model make --no-print-directory model-test
step cases-current bash -c 'python3 tests/gen_cases.py > build/ci/cases.log && git diff --quiet -- tests/cases'
step xcheck make --no-print-directory xcheck
step function signoff_verdict build/ci/function.log signoff/fdp.toml --only lock,design,bench,coverage,mutants --out build/signoff-function -j 8
step place make --no-print-directory place NUM_CORES=8
step early signoff_verdict build/ci/early.log signoff/fdp.toml --early build/flow/results/asap7/fdp/base/3_place.odb --out build/signoff-early -j 8
step floorplan-check make --no-print-directory check-floorplan

if [[ $failed -gt 0 ]]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
