#!/usr/bin/env bash
# The project's test command: sign-off's bench, coverage and mutant checks on the top,
# the further bench runs (make bench-extra, make lane-reset-sim), the
# partition's flow through global placement with its checks and equivalence,
# sign-off's early checks on both levels, the top's floorplan check, and the
# equivalence proofs of tests/equiv.
set -uo pipefail
cd "$(dirname "$0")/.."

# Three lanes run side by side, each with its own thread count, so that the
# whole stays within 12 cores. The top's flow reads the partition's
# placement, so those two stay in one lane.
FUNCTION_JOBS=${FUNCTION_JOBS:-5}
FLOW_THREADS=${FLOW_THREADS:-4}
logs=build/ci
mkdir -p "$logs"

# Sign-off prints SIGNOFF PARTIAL when all that it ran passed, and SIGNOFF
# OPEN when every failure stands in signoff/pending.
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'
}

# step NAME LOG COMMAND...: the command's output goes to LOG, its verdict to
# LOG.status
step() {
  local name=$1 log=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "passed $((SECONDS - start)) $name" > "$log.status"
  else
    echo "FAILED $((SECONDS - start)) $name" > "$log.status"
  fi
}

rm -f "$logs"/*.status

function_lane() {
  step "top bench, coverage and mutants" "$logs/top_function.out" \
    signoff_partial "$logs/top_function.log" signoff/ipw_top.toml \
    --only lock,design,bench,coverage,mutants -j "$FUNCTION_JOBS"
  step "further bench runs and the lane reset bench" "$logs/extra_bench.log" \
    make --no-print-directory -k bench-extra lane-reset-sim
}

flow_lane() {
  step "partition flow, checks and equivalence" "$logs/port_flow.log" \
    env THREADS="$FLOW_THREADS" bash flow/ci_port.sh
  step "top flow and early checks" "$logs/top_flow.log" \
    env THREADS="$FLOW_THREADS" bash flow/ci_top.sh
}

proof_lane() {
  step "equivalence proofs" "$logs/proofs.log" bash tests/equiv/run_all.sh
}

start=$SECONDS
function_lane &
flow_lane &
proof_lane &
wait

# Verdicts, with the tail of each failing log
expected=("$logs/top_function.out" "$logs/extra_bench.log" "$logs/port_flow.log" "$logs/top_flow.log" "$logs/proofs.log")
passed=0
failed=0
for log in "${expected[@]}"; do
  if [ ! -f "$log.status" ]; then
    echo "=== no verdict for $log"
    failed=$((failed + 1))
    continue
  fi
  read -r verdict seconds name < "$log.status"
  echo "=== $name: $verdict in $seconds s"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 40 "$log"
    [ "$log" = "$logs/top_function.out" ] && tail -n 40 "$logs/top_function.log"
  fi
done
tail -n 12 "$logs/top_function.log"
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
