#!/bin/sh
# Holding the port's core clock gate open changes no byte that the interface
# defines at the pins.
# Usage: tests/equiv/open_gate.sh [held|slice|whole]
#   held   the gated units of the port beside a copy whose gate is held open (must pass)
#   slice  the top's header slice keeps header words equal up to hdr_bytes (must pass)
#   whole  as held, but the FIFO read registers must also agree without a beat (must fail)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
change=${1:-held}
out=build/equiv/open_gate_$change
mkdir -p "$out"

# The miter copies the gate enable of ipw_port, so it must still read so.
enable='assign gate_enable = read_pending || beat_valid || hold_valid || pack_busy;'
if [ "$(grep -cF "$enable" rtl/port/ipw_port.sv)" != 1 ]; then
  echo "open_gate: the gate enable in rtl/port/ipw_port.sv has changed; update tests/equiv/open_gate_miter.sv"
  exit 1
fi

# The frontend cannot read the FIFO's two pointer checks ($onehot), so they
# are cut from a copy. The other units' checks are deleted after proc, since
# they need a reset sequence that free inputs do not keep.
python3 - "$out/rx_fifo.sv" <<'PY'
import re, sys
text = open("rtl/port/rx_fifo.sv").read()
text, cuts = re.subn(r"assert \(\$onehot\([^;]*\)\)\s*else \$error\([^;]*\);", ";", text)
if cuts != 2:
    sys.exit(f"open_gate: found {cuts} pointer checks in rtl/port/rx_fifo.sv, not 2")
open(sys.argv[1], "w").write(text)
PY

units="rtl/common/ipw_pkg.sv rtl/common/ipw_sync.sv rtl/common/ipw_check_start.sv rtl/common/ipw_clock_gate.sv
       tests/equiv/icg_model.sv $out/rx_fifo.sv rtl/port/frame_parse.sv rtl/port/beat_hold.sv rtl/port/pack_shift.sv"

case $change in
  held)
    files="$units tests/equiv/open_gate_miter.sv"
    top=open_gate_miter ;;
  whole)
    sed '0,/^    if (gold.beat_valid)$/s//    if (1)/' tests/equiv/open_gate_miter.sv > "$out/miter.sv"
    files="$units $out/miter.sv"
    top=open_gate_miter ;;
  slice)
    files="rtl/common/ipw_pkg.sv rtl/top/hdr_slice.sv tests/equiv/hdr_slice_miter.sv"
    top=hdr_slice_miter ;;
  *) echo "open_gate: unknown change $change"; exit 1 ;;
esac

cat > "$out/proof.ys" <<EOS
read_slang $(echo $files) --top $top
hierarchy -top $top
proc
delete t:\$check a:src=*rtl/port/* %i
chformal -lower
flatten
memory
opt -fast
clk2fflogic
opt_clean
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 6
EOS

if yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1 && grep -q "Induction step proven" "$out/proof.log"; then
  echo "open_gate $change: PASS (the copies agree wherever the interface defines a byte)"
  exit 0
fi
echo "open_gate $change: FAIL (see $out/proof.log)"
grep -m 3 "failed\|ERROR" "$out/proof.log" || true
exit 1
