#!/usr/bin/env bash
# Runs every proof in this folder with its expected outcome; exits 1 if any
# proof disagrees, cannot run or is left undecided.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
here=tests/equiv
jobs=${PROOF_JOBS:-3}
out=build/equiv/run_all
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

if ! command -v yosys > /dev/null 2>&1; then
  echo "run_all: yosys is not on PATH"
  exit 1
fi

# Proofs, longest first: expected outcome, the log that shows a difference
# for an expected failure, the script and its arguments
cases=(
  "pass|-|hdr_undefined.sh idle"
  "pass|-|open_gate.sh held"
  "pass|-|hdr_queue.sh pair_enable"
  "pass|-|write_address.sh idle"
  "pass|-|pack_shift.sh copy_index"
  "pass|-|pack_shift.sh carry_mask"
  "fail|build/equiv/open_gate_whole/proof.log|open_gate.sh whole"
  "fail|build/equiv/hdr_undefined_leak/proof.log|hdr_undefined.sh leak"
  "pass|-|drop_reset.sh kept"
  "pass|-|count_reset.sh trunc_kept"
  "pass|-|count_reset.sh reset_kept"
  "fail|build/equiv/hdr_queue_pair_data/proof.log|hdr_queue.sh pair_data"
  "fail|build/equiv/drop_reset_late/proof.log|drop_reset.sh late"
  "fail|build/equiv/count_reset_pulse_set/proof.log|count_reset.sh pulse_set"
  "fail|build/equiv/pack_shift_start_lost/proof.log|pack_shift.sh start_lost"
  "fail|build/equiv/write_address_leak/proof.log|write_address.sh leak"
  "pass|-|open_gate.sh slice"
  "same|-|same_module.sh"
)

# The frame parser's cut needs its arguments quoted, so it runs by name.
same_frame_parse() {
  "$here/same_module.sh" rtl/port/frame_parse.sv frame_parse \
    'assign cut_by_start = beat && in_packet && start && !stop;' \
    'assign cut_by_start = beat && in_packet && start;'
}

# An expected failure counts only if the solver found a difference in its log.
judge() {
  local want=$1 log=$2 status=$3 name=$4
  case "$want:$status" in
    pass:0 | same:0) echo ok ;;
    fail:1)
      if grep -q "Base case for induction length [0-9]* failed\|model found for base case\|Unproven" "$log" 2>/dev/null; then
        echo ok
      else
        echo "$name stopped without finding a difference"
      fi ;;
    *) echo "$name gave status $status, expected to $want" ;;
  esac
}

run_case() {
  local index=$1 entry=$2
  local want log command script
  IFS='|' read -r want log command <<< "$entry"
  script=${command%% *}
  if [ ! -x "$here/$script" ]; then
    echo "$here/$script is missing or not executable" > "$out/$index.status"
    return
  fi
  local status
  if [ "$want" = same ]; then
    same_frame_parse > "$out/$index.log" 2>&1
  else
    # shellcheck disable=SC2086
    "$here/"$command > "$out/$index.log" 2>&1
  fi
  status=$?
  judge "$want" "$log" "$status" "$command" > "$out/$index.status"
}

index=0
for entry in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_case "$index" "$entry" &
  index=$((index + 1))
done
wait

failed=0
index=0
for entry in "${cases[@]}"; do
  cat "$out/$index.log" 2>/dev/null
  verdict=$(cat "$out/$index.status" 2>/dev/null || echo "no verdict for ${entry##*|}")
  if [ "$verdict" != ok ]; then
    echo "run_all: $verdict"
    failed=1
  fi
  index=$((index + 1))
done

if [ $failed -ne 0 ]; then
  echo "run_all: FAIL"
  exit 1
fi
echo "run_all: PASS"
