#!/bin/sh
# Equivalence of one RTL module with a changed copy, registers matched by name.
# Usage: tests/equiv/same_module.sh FILE MODULE OLD NEW [EXTRA_FILE ...]
# OLD must occur exactly once in FILE; NEW replaces it in the copy. The check
# passes only if every matched register and every output is proven equal.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
file=$1 module=$2 old=$3 new=$4
shift 4
out=build/equiv/${module}_$(printf '%s' "$old$new" | cksum | cut -d' ' -f1)
mkdir -p "$out"

python3 - "$file" "$module" "$old" "$new" "$out/changed.sv" <<'PY'
import re, sys
path, module, old, new, target = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"same_module: '{old}' occurs {text.count(old)} times in {path}, not once")
text = text.replace(old, new)
text = re.sub(rf"^module {module}\b", f"module {module}_changed", text, flags=re.M)
open(target, "w").write(text)
PY

cat > "$out/proof.ys" <<EOS
read_slang rtl/common/ipw_pkg.sv $* $file $out/changed.sv --top $module --top ${module}_changed
proc
flatten $module ${module}_changed
memory -nomap
opt_clean
async2sync
opt_dff -nodffe -nosdff
select -set kept i:* o:* %u t:\$*dff* %x:+[Q] w:* %i %u
rename -hide w:* @kept %d
equiv_make $module ${module}_changed equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOS

if yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1; then
  echo "same_module $module: PASS (equal to the changed copy)"
  exit 0
fi
echo "same_module $module: FAIL (see $out/proof.log)"
grep -m 5 "Unproven\|ERROR" "$out/proof.log" || true
exit 1
