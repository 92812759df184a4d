#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/link}
mkdir -p "$build"

files=tb/unit/link/files.f
models="sim/prim/DP16KD.v sim/prim/DELAYF.v sim/prim/IDDRX2F.v sim/prim/ODDRX2F.v sim/prim/CLKDIVF.v"

echo "== lint: verilator"
verilator --lint-only -Wall --timescale 1ns/1ps -f $files sim/prim/DP16KD.v --top-module nic_link

echo "== lint: iverilog"
iverilog -g2012 -o "$build/lint.vvp" -s nic_link -c $files sim/prim/DP16KD.v 2>&1 | tee "$build/iverilog_lint.log"
if [ -s "$build/iverilog_lint.log" ]; then
  echo "FAIL: iverilog printed messages"
  exit 1
fi

echo "== lint: yosys read_slang"
yosys -q -p "read_slang -f $files sim/prim/DP16KD.v --top nic_link --blackboxed-module DP16KD; hierarchy -check -top nic_link" \
  > "$build/slang_lint.log" 2>&1 || { cat "$build/slang_lint.log"; echo "FAIL: read_slang"; exit 1; }
if grep -qi "warning" "$build/slang_lint.log"; then
  cat "$build/slang_lint.log"
  echo "FAIL: read_slang warnings"
  exit 1
fi

echo "== 8b/10b and CRC-16 tables"
python3 -c "import encdec8b10b" || { echo "FAIL: python package encdec8b10b is missing"; exit 1; }
iverilog -g2012 -o "$build/code_table.vvp" rtl/nic_pkg.sv rtl/link/link_pkg.sv tb/unit/link/code_table_dump.sv
(cd "$build" && vvp -n code_table.vvp > /dev/null)
python3 tb/unit/link/check_code_table.py "$build/code_table.txt"

echo "== smoke testbench"
iverilog -g2012 -o "$build/nic_link_tb.vvp" -s nic_link_tb -c $files $models rtl/top/nic_io_link.sv \
  tb/unit/link/nic_link_tb.sv
(cd "$build" && vvp -n nic_link_tb.vvp) | tee "$build/nic_link_tb.log"
if ! grep -q "^PASS nic_link_tb" "$build/nic_link_tb.log" || grep -q "FAIL" "$build/nic_link_tb.log"; then
  echo "FAIL: nic_link_tb"
  exit 1
fi

echo "== arrival testbench"
# LINK_TB_DEFINES=-DLINK_WITHOUT_TIME_BASE builds it against a link without the time base input
iverilog -g2012 ${LINK_TB_DEFINES:-} -o "$build/nic_link_arrival_tb.vvp" -s nic_link_arrival_tb -c $files $models \
  rtl/top/nic_io_link.sv tb/unit/link/nic_link_arrival_tb.sv
(cd "$build" && vvp -n nic_link_arrival_tb.vvp) | tee "$build/nic_link_arrival_tb.log"
if ! grep -q "^PASS nic_link_arrival_tb" "$build/nic_link_arrival_tb.log" || grep -q "FAIL" "$build/nic_link_arrival_tb.log"; then
  echo "FAIL: nic_link_arrival_tb"
  exit 1
fi

echo "== credit word testbench"
# QUICK=1 moves the lane to three alignments instead of ten
quick=""
if [ "${QUICK:-0}" = 1 ]; then quick=-DQUICK; fi
iverilog -g2012 $quick -o "$build/nic_link_credit_tb.vvp" -s nic_link_credit_tb -c $files $models rtl/top/nic_io_link.sv \
  tb/unit/link/nic_link_credit_tb.sv
(cd "$build" && vvp -n nic_link_credit_tb.vvp) | tee "$build/nic_link_credit_tb.log"
if ! grep -q "^PASS nic_link_credit_tb" "$build/nic_link_credit_tb.log" || grep -q "FAIL" "$build/nic_link_credit_tb.log"; then
  echo "FAIL: nic_link_credit_tb"
  exit 1
fi

echo "PASS link unit checks"
