#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh [rtl directory] [work directory]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/checks/reset}
mkdir -p "$work"

if [ ! -f "$rtl/coot_hzp.v" ]; then
  echo "reset_xcheck: no coot_hzp.v in $rtl" >&2
  exit 2
fi
sources=("$rtl"/*.v)

# the RTL carries no timescale, so it takes the testbench's
iverilog -g2005 -Wno-timescale -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
  "${sources[@]}" "$root"/sim/*.v "$root/tests/reset_xcheck_tb.v"
vvp -n "$work/reset_xcheck.vvp" | tee "$work/reset_xcheck.log"

grep -q '^RESET XCHECK PASS$' "$work/reset_xcheck.log"
