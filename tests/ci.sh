#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL, $((SECONDS - start)) s"
  fi
}

step lock signoff lock
step bench-copy make bench-copy
step model make test-model
step units bash tests/unit/run.sh
step signoff-function signoff run signoff/rics.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step mask-bench make mask-bench MASK_BENCH=build/ci/mask_bench
step photon-counter make photon-counter MASK_BENCH=build/ci/mask_bench
step photons-bench make photons-bench
step handshake-bench make handshake-bench handshake-bench-release handshake-bench-fault
step synthesis make synth
step place make place
step table-pins make check-table-pins
step floorplan-targets make check-floorplan
step early-placed signoff run signoff/rics.toml --early build/flow/4_place.odb --out build/ci/early_place
step lock-133 signoff run signoff/rics_133.toml --only lock --out build/ci/lock_133
step early-placed-133 signoff run signoff/rics_133.toml --early build/flow/4_place.odb --out build/ci/early_place_133
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
