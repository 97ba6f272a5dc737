#!/bin/sh
# Equivalence of the header split with a changed data write of its queue.
# Usage: tests/equiv/hdr_queue.sh [pair_enable|pair_data]
#   pair_enable  the pair word is also written whenever a word is pushed,
#                and the current word's write after it wins (must pass)
#   pair_data    the current word's write takes the pair word (must fail)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
change=${1:-pair_enable}
out=build/equiv/hdr_queue_$change
mkdir -p "$out"

python3 - "$change" "$out/changed.sv" <<'PY'
import re, sys
change, path = sys.argv[1], sys.argv[2]
text = open("rtl/port/hdr_split.sv").read()
edits = {
    "pair_enable": ("      if (pair_push) begin\n        entry_data[slot0]  <= pair_word;",
                    "      entry_data[slot0]  <= pair_word;\n      if (pair_push) begin\n"
                    "        entry_data[slot0]  <= pair_word;"),
    "pair_data": ("        entry_data[slot0]  <= cur_word;", "        entry_data[slot0]  <= pair_word;"),
}
if change not in edits:
    sys.exit(f"hdr_queue: unknown change {change}")
old, new = edits[change]
if text.count(old) != 1:
    sys.exit(f"hdr_queue: the text to change occurs {text.count(old)} times in rtl/port/hdr_split.sv, not once")
text = text.replace(old, new)
text = re.sub(r"^module hdr_split\b", "module hdr_split_changed", text, flags=re.M)
open(path, "w").write(text)
PY

cat > "$out/proof.ys" <<EOS
read_slang rtl/common/ipw_pkg.sv rtl/port/hdr_split.sv $out/changed.sv tests/equiv/hdr_queue_miter.sv --top hdr_queue_miter
hierarchy -top hdr_queue_miter
proc
chformal -lower
flatten
memory
opt -fast
opt_clean
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4
EOS

if yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1 && grep -q "Induction step proven" "$out/proof.log"; then
  echo "hdr_queue $change: PASS (no difference at the outputs from reset on)"
  exit 0
fi
echo "hdr_queue $change: FAIL (see $out/proof.log)"
grep -m 3 "failed\|ERROR" "$out/proof.log" || true
exit 1
