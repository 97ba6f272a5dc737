#!/bin/sh
# A port's bank write address matters at the top only with its valid.
# Usage: tests/equiv/write_address.sh [idle|leak]
#   idle  the addresses differ only while the port's valid is low (must pass)
#   leak  they may also differ in bit 4 while it is high (must fail)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
change=${1:-idle}
out=build/equiv/write_address_$change
mkdir -p "$out"

case $change in
  idle) miter=tests/equiv/write_address_miter.sv ;;
  leak)
    miter=$out/miter.sv
    sed 's/assume (gold_addr\[p\] == gate_addr\[p\]);/assume ((gold_addr[p] ^ gate_addr[p]) == 12'"'"'h010);/' \
      tests/equiv/write_address_miter.sv > "$miter" ;;
  *) echo "write_address: unknown change $change"; exit 1 ;;
esac

# The rotation's own check of the word's pair needs the port timing, which
# the free inputs here do not keep, so it is taken out.
cat > "$out/proof.ys" <<EOS
read_slang rtl/common/ipw_pkg.sv rtl/common/ipw_check_start.sv rtl/top/slot_alloc.sv $miter --top write_address_miter
hierarchy -top write_address_miter
proc
delete t:\$check a:src=*slot_alloc.sv* %i
chformal -lower
flatten
opt -fast
opt_clean
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 4
EOS

if yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1 && grep -q "Induction step proven" "$out/proof.log"; then
  echo "write_address $change: PASS (the rows and data reaching the banks agree)"
  exit 0
fi
echo "write_address $change: FAIL (see $out/proof.log)"
grep -m 3 "failed\|ERROR" "$out/proof.log" || true
exit 1
