#!/usr/bin/env bash
# CI for the ipw_port partition: the flow through global placement and scan
# stitching, the placed design held to its constraints, supplies, floorplan
# and scan targets, a scan shift through every chain, equivalence with the
# RTL, and sign-off's early checks.
# Every step must pass; a step that can't run fails the job.
set -euo pipefail
cd "$(dirname "$0")/.."

dir=build/ci_port
threads=${THREADS:-4}
run_make() { make --no-print-directory THREADS="$threads" PORT_DIR="$dir" "$@"; }

echo "== flow through global placement and scan stitching"
run_make port-stitch

echo "== constraints and supplies"
run_make port-constraints

echo "== floorplan and scan targets"
run_make port-check

# The checks must catch these faults, or they prove nothing.
echo "== checks against planted faults"
faults=$dir/faults
mkdir -p "$faults"

# a staging RAM flipped, so that its pins face east
sed -E '0,/(u_ram [^ ]+ \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/s//\1 FN ;/' \
  "$dir/5_stitch.def" > "$faults/flipped_ram.def"
if run_make port-check PORT_CHECK_DEF="$faults/flipped_ram.def" > /dev/null 2>&1; then
  echo "FAIL  the floorplan check passed a flipped RAM"; exit 1
fi
grep 'FAIL' "$dir/logs/check_floorplan_flipped_ram.log"
grep -q 'FAIL.*orientation MY' "$dir/logs/check_floorplan_flipped_ram.log" \
  || { echo "FAIL  the flipped RAM was not the reason"; exit 1; }
echo "PASS  a flipped RAM fails the floorplan check"

# a staging RAM moved onto its neighbour
rams=$(grep -n 'u_ram fakeregfile_64x64 + FIXED' "$dir/5_stitch.def")
first=$(echo "$rams" | sed -n 1p | grep -oE '\( [0-9]+ [0-9]+ \)')
second_line=$(echo "$rams" | sed -n 2p | cut -d: -f1)
sed -E "${second_line}s/\( [0-9]+ [0-9]+ \)/$first/" "$dir/5_stitch.def" > "$faults/stacked_rams.def"
if run_make port-check PORT_CHECK_DEF="$faults/stacked_rams.def" > /dev/null 2>&1; then
  echo "FAIL  the floorplan check passed two RAMs on one place"; exit 1
fi
grep 'FAIL' "$dir/logs/check_floorplan_stacked_rams.log"
grep -q 'FAIL  no two macros overlap' "$dir/logs/check_floorplan_stacked_rams.log" \
  || { echo "FAIL  the overlap was not the reason"; exit 1; }
echo "PASS  overlapping RAMs fail the floorplan check"

# a scan input cut off its chain
sed -E '0,/\( [^ ]+ SI \)/s///' "$dir/5_stitch.def" > "$faults/broken_chain.def"
if run_make port-check PORT_CHECK_DEF="$faults/broken_chain.def" > /dev/null 2>&1; then
  echo "FAIL  the floorplan check passed a broken scan chain"; exit 1
fi
grep 'FAIL' "$dir/logs/check_floorplan_broken_chain.log"
grep -q 'FAIL  8 chains' "$dir/logs/check_floorplan_broken_chain.log" \
  || { echo "FAIL  the broken chain was not the reason"; exit 1; }
echo "PASS  a broken scan chain fails the floorplan check"

# a misspelled port and an output left without a delay
sed -e 's/rel_ready desc_ready/rel_ready desc_readyy/' \
    -e 's/ port_idle count_pkt/ count_pkt/' \
  constraints/ipw_port.func.sdc > "$faults/broken.func.sdc"
if ! grep -q 'desc_readyy' "$faults/broken.func.sdc" || grep -q ' port_idle count_pkt' "$faults/broken.func.sdc"; then
  echo "FAIL  the planted constraint faults could not be made"; exit 1
fi
if run_make port-constraints PORT_CHECK_SDC_FUNC="$faults/broken.func.sdc" > /dev/null 2>&1; then
  echo "FAIL  the constraint check passed a broken SDC"; exit 1
fi
log=$dir/logs/check_constraints_broken.func.log
grep 'FAIL' "$log"
grep -q 'get_ports.*desc_readyy' "$log" || { echo "FAIL  the unmatched name was not found"; exit 1; }
grep -q 'port_idle' "$log" || { echo "FAIL  the unconstrained output was not found"; exit 1; }
echo "PASS  an unmatched name and an unconstrained output fail the constraint check"

# the cells' VDD pins left off the supply net
sed 's/- VDD ( PIN VDD ) ( \* VDD )/- VDD ( PIN VDD )/' "$dir/5_place.def" > "$faults/unpowered.def"
if run_make port-constraints PORT_CHECK_LAYOUT="CHECK_DEF=$faults/unpowered.def" > /dev/null 2>&1; then
  echo "FAIL  the supply check passed unconnected VDD pins"; exit 1
fi
grep 'FAIL' "$dir/logs/check_constraints_ipw_port.func.log"
grep -q 'FAIL  every supply pin' "$dir/logs/check_constraints_ipw_port.func.log" \
  || { echo "FAIL  the unconnected pins were not the reason"; exit 1; }
echo "PASS  unconnected supply pins fail the supply check"
run_make port-constraints > /dev/null

echo "== scan shift through every chain of the stitched netlist"
run_make port-scan-sim PORT_SCAN_NETLIST="$dir/5_stitch.v"
perl -0pe "s/\.SI\([^)]*\)/.SI(1'b0)/" "$dir/5_stitch.v" > "$faults/broken_chain.v"
if run_make port-scan-sim PORT_SCAN_NETLIST="$faults/broken_chain.v" > /dev/null 2>&1; then
  echo "FAIL  the scan shift run passed a broken chain"; exit 1
fi
grep -q 'bits wrong' "$dir/scan_sim_broken_chain/sim.log" \
  || { echo "FAIL  the broken chain was not the reason"; exit 1; }
echo "PASS  a broken chain fails the scan shift run"

echo "== equivalence of the placed netlist with the RTL"
run_make port-equiv

echo "== sign-off, early"
signoff run signoff/ipw_port.toml --early "$dir/5_stitch.def"
