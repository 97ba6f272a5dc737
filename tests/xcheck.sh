#!/bin/sh
# Four-state run of the framing case, failing on any unknown control output after reset.
# FOUR_STATE_SIM is the simulator command up to its file-list argument (set in tools/).
# XCHECK_FILES replaces the file list, to run the check on a broken copy of the design.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "xcheck: FAIL (FOUR_STATE_SIM is not set, so nothing was run)"
  exit 1
fi

out=build/tb/xcheck
mkdir -p "$out"
files=${XCHECK_FILES:-$out/files.f}
if [ -z "${XCHECK_FILES:-}" ]; then
  {
    echo rtl/common/ipw_pkg.sv
    ls rtl/common/*.sv | grep -v 'rtl/common/ipw_pkg.sv'
    ls rtl/port/*.sv rtl/top/*.sv macros/*.sv
    echo tb/ipw_tb_pkg.sv
    echo tb/ipw_tb.sv
  } > "$files"
fi

log=$out/run.log
status=0
$FOUR_STATE_SIM "$files" +test=framing +xcheck +period_ns=0.9412 > "$log" 2>&1 || status=$?

if grep -q "unknown control output\|unknown APB output" "$log"; then
  echo "xcheck: FAIL (unknown control outputs after reset, see $log)"
  grep -m 5 "unknown" "$log"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
  echo "xcheck: FAIL (the four-state run did not pass, exit $status, see $log)"
  grep -m 5 "^ERROR\|BENCH FAIL" "$log" || true
  exit 1
fi
echo "xcheck: PASS"
