#!/usr/bin/env bash
# Prepares the scan shift run of a partition netlist: the file list and the
# chain lengths from the stitching report. The simulator is called by make.
# Usage: flow/scan_shift.sh NETLIST CHAIN_REPORT OUT_DIR
set -euo pipefail
netlist=$1
report=$2
out=$3
[[ -s $netlist ]] || { echo "scan_shift: no netlist $netlist"; exit 1; }
[[ -s $report ]] || { echo "scan_shift: no chain report $report"; exit 1; }
mkdir -p "$out"

# Chain lengths, from the report's rows (chain, flops, ...)
lengths=$(awk 'NR > 1 && $1 ~ /^[0-9]+$/ { printf "%s%s", sep, $2; sep = ", " }' "$report")
chains=$(awk 'NR > 1 && $1 ~ /^[0-9]+$/' "$report" | wc -l)
[[ $chains -gt 0 ]] || { echo "scan_shift: no chains in $report"; exit 1; }
cat > "$out/scan_chains.svh" <<SVH
localparam int CHAINS = $chains;
localparam int CHAIN_LENGTH [CHAINS] = '{$lengths};
SVH

# The kit's cell models (empty.v holds the taps and fill), and the project's
# model of the staging RAM. The kit has models of its RVT cells alone, so
# the SLVT clock cells take renamed copies of those.
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 empty; do
  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$models/$file.v" > "$out/slvt_$file.v"
done
{
  echo "+incdir+$out"
  for file in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $models/asap7sc7p5t_$file.v"
  done
  echo "-v $models/empty.v"
  for file in asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 empty; do
    echo "-v $out/slvt_$file.v"
  done
  echo "macros/fakeregfile_64x64.sv"
  echo "$netlist"
  echo "tb/scan/scan_shift_tb.sv"
} > "$out/files.f"
echo "scan_shift: $chains chains ($lengths), files in $out/files.f"
