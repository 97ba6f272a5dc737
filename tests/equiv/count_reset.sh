#!/bin/sh
# Equivalence of the core register block with a changed copy, from reset on.
# Usage: tests/equiv/count_reset.sh [reset_kept|trunc_kept|pulse_set]
#   reset_kept  the counter pulses keep their inputs through a reset (must pass)
#   trunc_kept  only the TRUNC pulses keep their inputs through a reset (must pass)
#   pulse_set   the TRUNC pulses are set by a reset (must fail)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
change=${1:-reset_kept}
out=build/equiv/count_reset_$change
mkdir -p "$out"

# changed copy of the block, under its own module name
python3 - "$change" "$out/changed.sv" <<'PY'
import re, sys
change, path = sys.argv[1], sys.argv[2]
text = open("rtl/top/core_regs.sv").read()
block = re.search(r"if \(!rst_n\) begin\n((\s+count_pulse\[\d\] <= '0;\n)+)", text)
if not block:
    sys.exit("count_reset: the counter pulse reset was not found in rtl/top/core_regs.sv")
names = ["count_pkt", "count_drop", "count_runt", "count_trunc"]
lines = block.group(1)
if change == "reset_kept":
    for index, name in enumerate(names):
        lines = lines.replace(f"count_pulse[{index}] <= '0;", f"count_pulse[{index}] <= {name};")
elif change == "trunc_kept":
    lines = lines.replace("count_pulse[3] <= '0;", "count_pulse[3] <= count_trunc;")
elif change == "pulse_set":
    lines = lines.replace("count_pulse[3] <= '0;", "count_pulse[3] <= '1;")
else:
    sys.exit(f"count_reset: unknown change {change}")
text = text[:block.start(1)] + lines + text[block.end(1):]
text = re.sub(r"^module core_regs\b", "module core_regs_changed", text, flags=re.M)
open(path, "w").write(text)
PY

cat > "$out/proof.ys" <<EOS
read_slang rtl/common/ipw_pkg.sv rtl/common/ipw_sync.sv rtl/common/ipw_clock_gate.sv tests/equiv/icg_model.sv rtl/top/core_regs.sv $out/changed.sv tests/equiv/count_reset_miter.sv --top count_reset_miter
hierarchy -top count_reset_miter
proc
flatten
memory
opt -fast
clk2fflogic
opt_clean
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 8
EOS

if yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1 && grep -q "Induction step proven" "$out/proof.log"; then
  echo "count_reset $change: PASS (no difference at the pins from reset on)"
  exit 0
fi
echo "count_reset $change: FAIL (see $out/proof.log)"
grep -m 3 "failed\|ERROR" "$out/proof.log" || true
exit 1
