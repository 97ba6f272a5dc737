#!/usr/bin/env bash
# Prepares the scan shift run of a netlist: the file list and the chain
# lengths from the stitching reports. The simulator is called by make.
# Usage: flow/scan_shift.sh NETLIST CHAIN_REPORT OUT_DIR [TOP_NETLIST TOP_CHAIN_REPORT]
# With the last two the run is of the top, with NETLIST as its partition.
set -euo pipefail
netlist=$1
report=$2
out=$3
top_netlist=${4:-}
top_report=${5:-}
[[ -s $netlist ]] || { echo "scan_shift: no netlist $netlist"; exit 1; }
[[ -s $report ]] || { echo "scan_shift: no chain report $report"; exit 1; }
if [[ -n $top_netlist || -n $top_report ]]; then
  [[ -s $top_netlist ]] || { echo "scan_shift: no top netlist $top_netlist"; exit 1; }
  [[ -s $top_report ]] || { echo "scan_shift: no top chain report $top_report"; exit 1; }
fi
mkdir -p "$out"

# Chain lengths, from a report's rows (chain, flops, ...) in chain order. A
# missing or repeated chain number stops the run.
chain_lengths() {
  awk 'NR > 1 && $1 ~ /^[0-9]+$/ { print $1, $2 }' "$1" | sort -n -k1,1 \
    | awk -v report="$1" '$1 != NR - 1 { print "scan_shift: chain " NR - 1 " missing in " report > "/dev/stderr"; exit 1 }
                          { printf "%s%s", sep, $2; sep = ", " }'
}
lengths=$(chain_lengths "$report")
[[ -n $lengths ]] || { echo "scan_shift: no chains in $report"; exit 1; }

# The top's ports list every copy of the partition's chains, in instance
# order, ahead of its own.
bench=tb/scan/scan_shift_tb.sv
if [[ -n $top_netlist ]]; then
  bench=tb/scan/scan_shift_top_tb.sv
  copies=$(grep -cE '^\s*ipw_port\s+\S+\s*\(' "$top_netlist" || true)
  [[ $copies -gt 0 ]] || { echo "scan_shift: no ipw_port in $top_netlist"; exit 1; }
  top_lengths=$(chain_lengths "$top_report")
  [[ -n $top_lengths ]] || { echo "scan_shift: no chains in $top_report"; exit 1; }
  port_lengths=$lengths
  for ((copy = 1; copy < copies; copy++)); do
    lengths="$lengths, $port_lengths"
  done
  lengths="$lengths, $top_lengths"
fi
chains=$(echo "$lengths" | tr ',' '\n' | wc -l)
cat > "$out/scan_chains.svh" <<SVH
localparam int CHAINS = $chains;
localparam int CHAIN_LENGTH [CHAINS] = '{$lengths};
SVH

# The kit's cell models (empty.v holds the taps and fill), and the project's
# models of the RAMs. The kit has models of its RVT cells alone, so the SLVT
# clock cells take renamed copies of those.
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
  if [[ -n $top_netlist ]]; then
    echo "macros/fakeram7_256x256.sv"
    echo "macros/fakeram7_256x32.sv"
    echo "$top_netlist"
  fi
  echo "$bench"
} > "$out/files.f"
if [[ -n $top_netlist ]]; then
  echo "scan_shift: $chains chains, $copies partitions of ($port_lengths) and the top's ($top_lengths), files in $out/files.f"
else
  echo "scan_shift: $chains chains ($lengths), files in $out/files.f"
fi
