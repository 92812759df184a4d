#!/usr/bin/env bash
# the link's credit lane in reset and across its start and end, on the link alone; the clock and i/o layers run in make top-tb
set -uo pipefail
cd "$(dirname "$0")/../../.."
out="${BUILD:-build}/top_unit"
mkdir -p "$out"

iverilog -g2012 -o "$out/tb_link_commas.vvp" -s tb_link_commas -c tb/unit/link/files.f sim/prim/DP16KD.v \
  tb/unit/top/tb_link_commas.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL: link comma testbench does not build"; exit 2; }
vvp -n "$out/tb_link_commas.vvp" > "$out/link_commas.log" 2>&1
grep "^case\|^FAIL" "$out/link_commas.log"
grep "passed," "$out/link_commas.log"
if grep -q "^[0-9]* passed, 0 failed" "$out/link_commas.log"; then
  echo "PASS link credit lane in reset"
else
  echo "FAIL link credit lane in reset"
  exit 1
fi
