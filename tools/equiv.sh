#!/usr/bin/env bash
# Proves a layout stage's netlist equal to the RTL with eqcheck.
# Usage: tools/equiv.sh WORK_DIR TOP ODB STAGES_DIR "LIBS" "CLOCKS" RTL...
# Only exit 0 passes: 1 is a difference, 2 no answer, 3 and up a refusal.
# The reference holds x where the RTL leaves values open (reads past the end
# of a short array), so golden_x is dont_care: any value passes there.
set -euo pipefail

work=$1 top=$2 odb=$3 stages=$4 libs=$5 clocks=$6
shift 6
root=$(pwd)

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done

gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/reference.findings" "$@" \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 4; }

EQUIV_ODB=$(readlink -f "$odb") EQUIV_NETLIST="$work/in/netlist.v" EQUIV_REMOVE_PORTS='scan_out*' \
  laypnr -no_init -no_splash -exit "$root/tools/equiv_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 4; }

cp -r "$(readlink -f "$stages")" "$work/in/stages"

quoted_libs=$(for lib in $libs; do printf "'%s', " "$(readlink -f "$lib")"; done)
quoted_clocks=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${quoted_clocks%, }]
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, rx_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: 900
threads: ${THREADS:-4}
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
