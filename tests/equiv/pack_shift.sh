#!/bin/sh
# Equivalence of the packer with a changed copy, from a start of zeros on.
# Usage: tests/equiv/pack_shift.sh copy_index|carry_mask|start_lost
#   copy_index  bit 2 of the copy index of the gap shift inverted (must pass)
#   carry_mask  the carry branch of the new-byte mask never taken (must pass)
#   start_lost  a beat that starts a packet never enters the first stage (must fail)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
change=${1:-copy_index}
out=build/equiv/pack_shift_$change
mkdir -p "$out"

python3 - "$change" "$out/changed.sv" <<'PY'
import re, sys
change, path = sys.argv[1], sys.argv[2]
text = open("rtl/port/pack_shift.sv").read()
edits = {
    "copy_index": ("if (s1_shift[i / 4][k]) begin", "if (s1_shift[(i / 4) ^ 4][k]) begin"),
    "carry_mask": ("if (s4_carry) begin\n        new_bytes[i]", "if (1'b0) begin\n        new_bytes[i]"),
    "start_lost": ("s1_valid <= in_valid;", "s1_valid <= in_valid && !in_b_start;"),
}
if change not in edits:
    sys.exit(f"pack_shift: unknown change {change}")
old, new = edits[change]
if text.count(old) != 1:
    sys.exit(f"pack_shift: '{old}' occurs {text.count(old)} times in rtl/port/pack_shift.sv, not once")
text = text.replace(old, new)
text = re.sub(r"^module pack_shift\b", "module pack_shift_changed", text, flags=re.M)
open(path, "w").write(text)
PY

cat > "$out/proof.ys" <<EOS
read_slang rtl/common/ipw_pkg.sv rtl/port/pack_shift.sv $out/changed.sv tests/equiv/pack_shift_miter.sv --top pack_shift_miter
hierarchy -top pack_shift_miter
proc
flatten
memory
opt -fast
clk2fflogic
opt_clean
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 6
EOS

if yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1 && grep -q "Induction step proven" "$out/proof.log"; then
  echo "pack_shift $change: PASS (no difference at the outputs from reset on)"
  exit 0
fi
echo "pack_shift $change: FAIL (see $out/proof.log)"
grep -m 3 "failed\|ERROR" "$out/proof.log" || true
exit 1
