#!/usr/bin/env bash
# CI for the top: synthesis with the partition as a hardened block, the
# floorplan with macros, partitions and pins, the floorplan and constraints
# checks, and sign-off's early checks on the synthesized netlist. The partition's views
# come from the layout that flow/ci_port.sh placed.
set -euo pipefail
cd "$(dirname "$0")/.."

dir=build/ci_top
threads=${THREADS:-4}
run_make() {
  make --no-print-directory THREADS="$threads" PORT_DIR=build/ci_port TOP_DIR="$dir" \
    TOP_PORT_VIEWS=abstract TOP_PORT_SOURCE=build/ci_port/5_place.odb "$@"
}

echo "== top synthesis and floorplan"
run_make top-floorplan

echo "== top floorplan check"
run_make top-check-floorplan

# The check must catch a flipped partition, or it proves nothing.
echo "== top floorplan check against a planted fault"
mkdir -p "$dir/faults"
sed -E '0,/(- u_port3 ipw_port \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) N ;/s//\1 FS ;/' \
  "$dir/5_pin_place.def" > "$dir/faults/flipped_port.def"
if cmp -s "$dir/5_pin_place.def" "$dir/faults/flipped_port.def"; then
  echo "FAIL  the planted fault could not be made"; exit 1
fi
if run_make top-check-floorplan TOP_FLOORPLAN_DEF="$dir/faults/flipped_port.def" > "$dir/faults/flipped_port.log" 2>&1; then
  echo "FAIL  the floorplan check passed a flipped partition"; exit 1
fi
grep '^FAIL' "$dir/logs/check_floorplan_flipped_port.log"
echo "PASS  a flipped partition fails the floorplan check"

echo "== top constraints check"
run_make top-constraints

# Without the SRAMs' check derates the constraints check must fail.
echo "== top constraints check against a planted fault"
grep -v -- '-cell_check' constraints/ipw_top.func.sdc > "$dir/faults/no_check_derate.sdc"
if run_make top-constraints TOP_CHECK_SDC_FUNC="$dir/faults/no_check_derate.sdc" > "$dir/faults/no_check_derate.log" 2>&1; then
  echo "FAIL  the constraints check passed the SRAMs without check derates"; exit 1
fi
grep '^FAIL' "$dir/logs/check_constraints_no_check_derate.log"
echo "PASS  SRAMs without check derates fail the constraints check"

# Sign-off must know the partition as a hardened block. Until its
# configuration names the partition's views, the early run takes a copy of
# it that adds the partition by name alone, so that it stands as its RTL's
# ports. CI places the partition but writes no corner views of it.
echo "== sign-off, early, on the synthesized netlist"
config=signoff/ipw_top.toml
if ! grep -q '^name = "ipw_port"' "$config"; then
  config="$dir/ipw_top.early.toml"
  printf '%s\n' "include = \"signoff/ipw_top.toml\"" 'name = "ipw_top"' '' '[[macro]]' 'name = "ipw_port"' > "$config"
fi
signoff run "$config" --early "$dir/1_synth.v"
