#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_ci.sh  Landing checks, one line each, then a count
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$logs/$name.log"
  fi
}

expect_failure() {
  ! "$@"
}

# Model and cases
step model              python3 model/test_model.py
step model-selftest     expect_failure python3 model/test_model.py --inject-error
step cases              python3 model/make_cases.py --check

# Function: lock, design, bench, coverage and mutants
step signoff-function   signoff run signoff/attention_score.toml -j "$cores" \
                          --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Four-state reset check
step reset-xcheck          scripts/reset_xcheck.sh build/ci/xcheck
step reset-xcheck-selftest expect_failure scripts/reset_xcheck.sh build/ci/xcheck-bad +skip_reset

# Flow through global placement, its checks and the early sign-off
step place                     make place NUM_CORES="$cores"
step check-floorplan           make check-floorplan NUM_CORES="$cores"
step check-floorplan-selftest  make check-floorplan-selftest NUM_CORES="$cores"
step signoff-early             make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
