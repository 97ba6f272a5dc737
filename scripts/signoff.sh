#!/usr/bin/env bash
# Sign-off of both levels from a clean checkout: each level's layout to GDS,
# the sign-off command on the partition and then the top, one at a time, and
# the project's own checks. Every step runs; the script fails if any did.
set -uo pipefail
cd "$(dirname "$0")/.."

failed=()
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed"
  else
    echo "=== $name: FAILED"
    failed+=("$name")
  fi
}

# Layouts
step "partition to GDS and views" make port
step "top to GDS" make top-gds

# Sign-off command, one whole run at a time
mkdir -p build/signoff
step "sign-off ipw_port" signoff run signoff/ipw_port.toml --out build/signoff/ipw_port
step "sign-off ipw_top" signoff run signoff/ipw_top.toml --out build/signoff/ipw_top

# The project's own checks
step "partition lane, core clock, Gray skew and area reports" make -k port-reports
step "partition scan shift" make port-scan-sim
step "top scan shift" make top-scan-sim
step "top scan shift against a broken chain" make top-scan-sim-fault
# Flat timing reads each level's final netlist and the parasitics that
# sign-off extracted from it; the router's own extraction refuses a layout
# with shorts.
step "flat timing" make -k flat-timing \
  FLAT_TOP_NETLIST=build/signoff/ipw_top/layout/final.v FLAT_TOP_SPEF=build/signoff/ipw_top/parasitics/SS.spef \
  FLAT_PORT_NETLIST=build/signoff/ipw_port/layout/final.v FLAT_PORT_SPEF=build/signoff/ipw_port/parasitics/SS.spef
step "four-state run" make xcheck

echo
if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff.sh: every step passed"
else
  echo "signoff.sh: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
