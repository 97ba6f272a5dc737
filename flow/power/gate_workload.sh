#!/usr/bin/env bash
# Workload run of the top RTL around a partition netlist, with the activity
# of u_port0 written as SAIF.
# Usage: flow/power/gate_workload.sh NETLIST OUT_DIR
set -euo pipefail
netlist=$1
out=$2
threads=${THREADS:-4}
start=${POWER_START:-2}
seed=${POWER_SEED:-1}
period_ns=${POWER_PERIOD_NS:-0.9412}
settle_ns=${POWER_SETTLE_NS:-500}
trace=${POWER_TRACE:-1}
[[ -s $netlist ]] || { echo "gate_workload: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Kit cell models, with SLVT copies of the RVT ones
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 empty; do
  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$models/$file.v" > "$out/slvt_$file.v"
done

# Sources: the top RTL without the port's own modules, which the netlist replaces
rtl=$(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/port/")))')
{
  for file in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $models/asap7sc7p5t_$file.v"
  done
  echo "-v $models/empty.v"
  for file in asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 empty; do
    echo "-v $out/slvt_$file.v"
  done
  ls macros/*.sv
  echo "$netlist"
  echo "$rtl"
  echo tb/ipw_tb_pkg.sv
  echo tb/ipw_tb.sv
  echo flow/power/power_window.sv
} > "$out/files.f"

# Build, skipped when no source changed
trace_options=()
if [[ $trace == 1 ]]; then
  trace_options=(--trace-saif --trace-underscore flow/power/trace.vlt)
fi
stamp=$({ echo "${trace_options[*]}"; cat flow/power/trace.vlt $(grep -v '^-v' "$out/files.f"); } | sha256sum | cut -d' ' -f1)
if [[ ! -x $out/obj/Vipw_tb || $(cat "$out/obj/stamp" 2>/dev/null) != "$stamp" ]]; then
  rm -rf "$out/obj"
  echo "gate_workload: building in $out/obj"
  # The netlist's kit models carry timing checks and the RTL has
  # zero delays, so lint warnings stop nothing here.
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique \
      "${trace_options[@]}" \
      --output-groups "$threads" --output-split-cfuncs 1000 -j "$threads" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
      -Irtl/common -Irtl/top -Itb --top-module ipw_tb --Mdir "$out/obj" \
      -f "$out/files.f" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "gate_workload: build failed, see $out/build.log"
    exit 1
  fi
  echo "$stamp" > "$out/obj/stamp"
fi

# Workload run
saif=$out/u_port0.saif
rm -f "$saif"
"$out/obj/Vipw_tb" +test=workload +verilator+rand+reset+$start +verilator+seed+$seed \
  +power_file="$saif" +power_settle_ns="$settle_ns" +period_ns="$period_ns" > "$out/sim.log" 2>&1 || true
if grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$out/sim.log" || [[ $(grep -c '^BENCH PASS' "$out/sim.log") -ne 1 ]]; then
  tail -20 "$out/sim.log"
  echo "gate_workload: the workload failed on $netlist, see $out/sim.log"
  exit 1
fi
grep -E '^FIGURE|^POWER|^BENCH' "$out/sim.log"
if [[ $trace != 1 ]]; then
  echo "gate_workload: built without tracing, no activity written"
  exit 0
fi

# The simulator's SAIF counts toggles and high time from $dumpvars on, but
# gives the whole run as its duration. Set the duration to the counted time,
# or every rate comes out low by the share of the run before the dump.
[[ -s $saif ]] || { echo "gate_workload: no activity file $saif"; exit 1; }
python3 - "$saif" "$out/sim.log" <<'PYTHON'
import re, sys
saif, log = sys.argv[1], sys.argv[2]
window = re.search(r"^POWER traffic (\S+) (\S+) dump (\S+) (\S+)", open(log).read(), re.M)
if not window:
    sys.exit("gate_workload: no POWER line in " + log)
traffic_start, traffic_end, dump_start, dump_end = map(float, window.groups())
text = open(saif).read()
scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
duration = re.search(r"\(DURATION\s+(\d+)\)", text)
if not scale or not duration or dump_end <= dump_start:
    sys.exit("gate_workload: can't read the window of " + saif)
unit_ns = int(scale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
counted = round((dump_end - dump_start) / unit_ns)
text = text[:duration.start()] + "(DURATION %d)" % counted + text[duration.end():]
open(saif, "w").write(text)
print("gate_workload: u_port0 activity from %.0f to %.0f ns (traffic %.0f to %.0f ns) in %s"
      % (dump_start, dump_end, traffic_start, traffic_end, saif))
PYTHON
