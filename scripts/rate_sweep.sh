#!/usr/bin/env bash
# rate of the two rate jobs of test=axi over write and read latencies, at 16
# and 8 decode lanes (run M1)
# usage: scripts/rate_sweep.sh [WORK]
set -euo pipefail
cd "$(dirname "$0")/.."
work=$(realpath -m "${1:-build/rate_sweep}")
mkdir -p "$work"

build() {
  local lanes=$1 obj="$work/obj$1" rtl
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

  # the 8-lane build takes a copy of the top with the other parameter default
  sed "s/parameter DECODE_LANES = 16/parameter DECODE_LANES = $lanes/" rtl/coot_hzp.v > "$work/coot_hzp_$lanes.v"
  grep -q "parameter DECODE_LANES = $lanes" "$work/coot_hzp_$lanes.v"
  rtl=${rtl/rtl\/coot_hzp.v/$work/coot_hzp_$lanes.v}
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 --top-module coot_hzp_tb --Mdir "$obj" -o bench -j 3 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" sim/*.v $rtl tb/coot_hzp_tb.sv > "$obj.log" 2>&1
}

# one axi run; prints the figure, or fails if the run printed none
point() {
  local lanes=$1 plusarg=$2 figure=$3 value
  value=$("$work/obj$lanes/bench" +verilator+seed+1 +test=axi +period_ns=1 "$plusarg" 2>&1 \
    | awk -v f="FIGURE $figure" 'index($0, f) == 1 { print $3 }')
  [ -n "$value" ] || { echo "no $figure for $plusarg at $lanes lanes"; exit 1; }
  echo "$lanes $plusarg $figure $value"
}

build 16 &
build 8 &
wait

for latency in 30 40 42 43 44 46 48 50 60 70 80 90 100; do
  point 16 "+wide_write_latency=$latency" wide_tile_cycles
done
for latency in 40 60 80 88 90 91 92 95 100 110 120; do
  point 8 "+wide_write_latency=$latency" wide_tile_cycles
done
for latency in 448 480 496 511 512 544 576; do
  point 16 "+readback_read_latency=$latency" readback_tile_cycles
done
for latency in 896 960 992 1024 1088; do
  point 8 "+readback_read_latency=$latency" readback_tile_cycles
done
