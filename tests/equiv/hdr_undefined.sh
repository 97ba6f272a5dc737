#!/bin/sh
# Header bytes at or below hdr_bytes never come from a beat register that
# loads while beat_valid is low.
# Usage: tests/equiv/hdr_undefined.sh [idle|leak]
#   idle  the beat data and start lane differ only while beat_valid is low (must pass)
#   leak  it also differs in beats that admit no start (must fail)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
change=${1:-idle}
out=build/equiv/hdr_undefined_$change
mkdir -p "$out"

case $change in
  idle) miter=tests/equiv/hdr_undefined_miter.sv ;;
  leak)
    miter=$out/miter.sv
    sed 's/if (beat_valid)$/if (b_admit)/' tests/equiv/hdr_undefined_miter.sv > "$miter" ;;
  *) echo "hdr_undefined: unknown change $change"; exit 1 ;;
esac

cat > "$out/proof.ys" <<EOS
read_slang rtl/common/ipw_pkg.sv rtl/port/hdr_split.sv $miter --top hdr_undefined_miter
hierarchy -top hdr_undefined_miter
proc
chformal -lower
flatten
memory
opt -fast
opt_clean
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 4
EOS

if yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1 && grep -q "Induction step proven" "$out/proof.log"; then
  echo "hdr_undefined $change: PASS (header bytes up to hdr_bytes agree)"
  exit 0
fi
echo "hdr_undefined $change: FAIL (see $out/proof.log)"
grep -m 3 "failed\|ERROR" "$out/proof.log" || true
exit 1
