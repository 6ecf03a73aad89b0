#!/usr/bin/env bash
# usage: scripts/power_ratio.sh [routed database.odb]
#        POWER_PARASITICS=placement scripts/power_ratio.sh <placed database.odb>
#        scripts/power_ratio.sh --reuse    (power from the activity and parasitics of the last run)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${POWER_WORK:-$root/build/checks/power}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export IDLE_LIMIT=${IDLE_LIMIT:-0.15}
export QUARTER_LIMIT=${QUARTER_LIMIT:-0.40}
export POWER_SDC=${POWER_SDC:-$root/constraints/coot_hzp_func.sdc}
export POWER_VCD_DIR=${POWER_VCD_DIR:-$work}
export POWER_JSON=${POWER_JSON:-$work/power.json}
export POWER_DESIGN=$work/design.odb
export POWER_SPEF=${POWER_SPEF:-$work/design.spef}
runs="workload quarter idle"
mkdir -p "$work"

analyse() {
  for file in source.txt source.sha256 bench.sha256; do
    if [ ! -s "$work/$file" ]; then
      echo "FAIL no earlier run in $work ($file missing)"
      exit 1
    fi
  done
  export POWER_SOURCE_NAME=$(cat "$work/source.txt")
  export POWER_SOURCE_SHA=$(cat "$work/source.sha256")
  export POWER_BENCH_SHA=$(cat "$work/bench.sha256")
  local log=${POWER_JSON%.json}.log
  openroad -exit -no_splash -threads 4 "$root/scripts/power_ratio.tcl" > "$log" 2>&1 || status=$?
  if grep -q '^design ' "$log"; then
    sed -n '/^design /,$p' "$log"
  else
    tail -20 "$log"
  fi
  if [ "${status:-0}" -ne 0 ] && ! grep -q '^FAIL' "$log"; then
    echo "FAIL power_ratio.tcl stopped with status $status (see $log)"
  fi
  exit "${status:-0}"
}

if [ "${1:-}" = "--reuse" ]; then
  analyse
fi

source=${1:-$root/build/flow/results/asap7/coot_hzp/base/6_final.odb}
if [[ $source != *.odb ]] || [ ! -f "$source" ]; then
  echo "FAIL no database $source"
  exit 1
fi
source=$(cd "$(dirname "$source")" && pwd)/$(basename "$source")
echo "power_ratio: $source"
rm -f "$work/source.txt" "$work/design.odb" "$work/design.spef" "$work/netlist.v" "$work"/*.window
sha256sum "$source" | cut -c1-64 > "$work/source.sha256"
sha256sum "$root/tb/coot_hzp_tb.sv" | cut -c1-64 > "$work/bench.sha256"

# libraries of the typical corner
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  for family in SIMPLE AO OA INVBUF SEQ; do
    libraries+=($(ls "$nldm"/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*))
  done
done

# power netlist with plain instance names, and its extracted parasitics
POWER_SOURCE=$source POWER_WORK=$work POWER_LIBERTY="${libraries[*]} $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" \
  openroad -exit -no_splash -threads 4 "$root/scripts/power_netlist.tcl" > "$work/netlist.log" 2>&1 || true
if [ ! -s "$work/design.spef" ]; then
  grep '^FAIL' "$work/netlist.log" || echo "FAIL no power netlist or parasitics (see $work/netlist.log)"
  exit 1
fi
echo "$source" > "$work/source.txt"

# simulation models: cell functions from Liberty, clock gates written here
# because Liberty gives them as a state table
read_models=""
for library in "${libraries[@]}"; do
  read_models+="read_liberty -ignore_miss_func $library; "
done
yosys -q -p "$read_models write_verilog -noattr $work/cells.v"
for cell in $(zcat -f "${libraries[@]}" | sed -n 's/^ *cell (\(ICG[A-Za-z0-9_]*\)).*/\1/p'); do
  cat <<EOF
module $cell (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done > "$work/clock_gates.v"

# only the design is traced, cells with their pins
cat > "$work/trace.vlt" <<EOF
\`verilator_config
tracing_off -scope "power_top.*"
tracing_on -scope "power_top.bench.dut.*"
EOF

# gate-level testbench
# Verilator 5.046 stops with an internal error when it traces this testbench
# (a forked task in its reset sequences), so the system's 5.032 is used. The
# C++ is built without optimization because that takes minutes instead of half
# an hour, and the windows last only a few microseconds.
verilator=${VERILATOR:-/usr/bin/verilator}
"$verilator" --binary --timing --trace -j 4 --build-jobs 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --top-module power_top --Mdir "$work/obj" -o power_sim \
  "$work/trace.vlt" "$root/tests/power_top.sv" "$root/tb/coot_hzp_tb.sv" \
  "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" "$root/sim/fakeregfile_128x64.v" \
  > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; echo "FAIL verilator (see $work/verilator.log)"; exit 2; }

# each run twice: first for its window and verdict, then to dump that window
simulate() {
  local run=$1
  local first last
  case $run in
    workload) first=window_start_ns; last=window_end_ns ;;
    quarter) first=quarter_start_ns; last=quarter_end_ns ;;
    idle) first=idle_start_ns; last=idle_end_ns ;;
  esac
  rm -f "$work/$run.vcd"
  (cd "$root" && "$work/obj/power_sim" "+test=$run") > "$work/$run.log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$work/$run.log"; then
    echo "FAIL bench test=$run on the netlist (see $work/$run.log)"
    return 1
  fi
  local start end
  start=$(sed -n "s/^FIGURE $first //p" "$work/$run.log")
  end=$(sed -n "s/^FIGURE $last //p" "$work/$run.log")
  if [ -z "$start" ] || [ -z "$end" ]; then
    echo "FAIL bench test=$run prints no FIGURE $first or $last"
    return 1
  fi
  (cd "$root" && "$work/obj/power_sim" "+test=$run" "+window_start_ns=$start" "+window_end_ns=$end" \
    "+vcd=$work/$run.vcd") > "$work/$run.dump.log" 2>&1 || true
  if ! grep -q '^WINDOW DUMPED' "$work/$run.dump.log"; then
    echo "FAIL bench test=$run dumped no window (see $work/$run.dump.log)"
    return 1
  fi
  echo "$start $end" > "$work/$run.window"
  echo "power_ratio: test=$run window $start to $end ns"
}

pids=()
for run in $runs; do
  simulate "$run" &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=2
done
if [ $status -ne 0 ]; then
  exit $status
fi

analyse
