#!/usr/bin/env bash
set -uo pipefail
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

step lock signoff lock
step model python3 -m pytest -q tests
step units bash tests/unit/run.sh
step signoff-function signoff run signoff/rics.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step synthesis make synth
step place make place
step table-pins make check-table-pins
step floorplan-targets make check-floorplan
step early-placed signoff run signoff/rics.toml --early build/flow/4_place.odb --out build/ci/early_place
step lock-133 signoff run signoff/rics_133.toml --only lock --out build/ci/lock_133
step early-placed-133 signoff run signoff/rics_133.toml --early build/flow/4_place.odb --out build/ci/early_place_133
step eco1-copy make eco1-copy
step eco1-model make eco1-test-model
step eco1-mask-bench make eco1-mask-bench eco1-count-limit
step eco1-function signoff run signoff/rics_eco1.toml --only lock,design,bench --out build/ci/eco1_function
step eco1-lock-133 signoff run signoff/rics_133_eco1.toml --only lock --out build/ci/eco1_lock_133

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
