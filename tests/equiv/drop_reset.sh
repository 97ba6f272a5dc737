#!/bin/sh
# A port's DROP pulse flop left out of the core reset, against the core
# register block that counts it, from a start of zeros on.
# Usage: tests/equiv/drop_reset.sh [kept|late]
#   kept  a drop needs a beat, and a reset edge clears the beat (must pass)
#   late  a drop may also come in the second reset cycle (must fail)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
change=${1:-kept}
out=build/equiv/drop_reset_$change
mkdir -p "$out"

case $change in
  kept) miter=tests/equiv/drop_reset_miter.sv ;;
  late)
    miter=$out/miter.sv
    sed 's/      assume (event_drop == '"'"'0);/      assume (1'"'"'b1);/' tests/equiv/drop_reset_miter.sv > "$miter" ;;
  *) echo "drop_reset: unknown change $change"; exit 1 ;;
esac

cat > "$out/proof.ys" <<EOS
read_slang rtl/common/ipw_pkg.sv rtl/common/ipw_sync.sv rtl/common/ipw_clock_gate.sv tests/equiv/icg_model.sv rtl/top/core_regs.sv $miter --top drop_reset_miter
hierarchy -top drop_reset_miter
proc
flatten
memory
opt -fast
clk2fflogic
opt_clean
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 8
EOS

if yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1 && grep -q "Induction step proven" "$out/proof.log"; then
  echo "drop_reset $change: PASS (no difference at the pins from reset on)"
  exit 0
fi
echo "drop_reset $change: FAIL (see $out/proof.log)"
grep -m 3 "failed\|ERROR" "$out/proof.log" || true
exit 1
