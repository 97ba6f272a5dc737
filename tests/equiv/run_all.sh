#!/bin/sh
# Runs every proof in this folder with its expected outcome; exits 1 if any
# proof disagrees, cannot run or is left undecided.
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
here=tests/equiv
failed=0

# expect pass|fail LOG SCRIPT ARGS...
# An expected failure counts only if the solver found a difference in LOG.
expect() {
  want=$1 log=$2 script=$3
  shift 3
  if [ ! -x "$here/$script" ]; then
    echo "run_all: $here/$script is missing or not executable"
    failed=1
    return
  fi
  "$here/$script" "$@"
  status=$?
  case "$want:$status" in
    pass:0) ;;
    fail:1)
      if ! grep -q "Base case for induction length [0-9]* failed\|model found for base case\|Unproven" "$log" 2>/dev/null; then
        echo "run_all: $script $* stopped without finding a difference"
        failed=1
      fi ;;
    *)
      echo "run_all: $script $* gave status $status, expected to $want"
      failed=1 ;;
  esac
}

if ! command -v yosys > /dev/null 2>&1; then
  echo "run_all: yosys is not on PATH"
  exit 1
fi

expect pass - count_reset.sh reset_kept
expect fail build/equiv/count_reset_pulse_set/proof.log count_reset.sh pulse_set
expect pass - same_module.sh rtl/port/frame_parse.sv frame_parse \
  'assign cut_by_start = beat && in_packet && start && !stop;' \
  'assign cut_by_start = beat && in_packet && start;'
expect pass - count_reset.sh trunc_kept
expect pass - hdr_queue.sh pair_enable
expect fail build/equiv/hdr_queue_pair_data/proof.log hdr_queue.sh pair_data
expect pass - pack_shift.sh copy_index
expect pass - pack_shift.sh carry_mask
expect fail build/equiv/pack_shift_start_lost/proof.log pack_shift.sh start_lost
expect pass - write_address.sh idle
expect fail build/equiv/write_address_leak/proof.log write_address.sh leak
expect pass - hdr_undefined.sh idle
expect fail build/equiv/hdr_undefined_leak/proof.log hdr_undefined.sh leak
expect pass - drop_reset.sh kept
expect fail build/equiv/drop_reset_late/proof.log drop_reset.sh late

if [ $failed -ne 0 ]; then
  echo "run_all: FAIL"
  exit 1
fi
echo "run_all: PASS"
