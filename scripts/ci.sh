#!/usr/bin/env bash
# The project's test command: sign-off's bench, coverage and mutant checks on the top, the
# partition's flow through global placement with its checks and equivalence,
# sign-off's early checks on both levels, and the top's floorplan check.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Sign-off prints SIGNOFF PARTIAL when all that it ran passed, and SIGNOFF
# OPEN when every failure stands in signoff/pending.
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'
}

mkdir -p build/ci
step "top bench, coverage and mutants" signoff_partial build/ci/top_function.log \
  signoff/ipw_top.toml --only lock,design,bench,coverage,mutants
step "partition flow, checks and equivalence" bash flow/ci_port.sh
step "top flow and early checks" bash flow/ci_top.sh

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
