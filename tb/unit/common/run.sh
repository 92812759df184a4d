#!/bin/sh
# Unit tests of the common library. Exits non-zero if any step fails or cannot run.
# RTL_DIR, MODEL_DIR and BUILD can point at other copies, for example to show a planted bug.
# QUICK=1 runs the FIFO in fewer configurations.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl/common}
MODEL=${MODEL_DIR:-$ROOT/model}
PRIM=$ROOT/sim/prim
TB=$ROOT/tb/unit/common
OUT=${BUILD:-$ROOT/build/common}/unit
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
RTL=$(cd "$RTL" && pwd)
MODEL=$(cd "$MODEL" && pwd)
failed=""
passed=0

for tool in verilator iverilog vvp yosys g++ python3; do
  command -v $tool >/dev/null 2>&1 || { echo "run.sh: $tool not found"; exit 1; }
done

step() {
  step_name=$1
  shift
  if "$@" > "$OUT/$step_name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $step_name"
  else
    failed="$failed $step_name"
    echo "FAIL $step_name (log $OUT/$step_name.log)"
    tail -5 "$OUT/$step_name.log" | sed 's/^/    /'
  fi
}

# a simulation passes only if it prints PASS and no ERROR or FAIL line
simulation() {
  "$@" > "$OUT/sim.tmp" 2>&1
  code=$?
  cat "$OUT/sim.tmp"
  [ $code -eq 0 ] && grep -q '^PASS' "$OUT/sim.tmp" && ! grep -qE '^(ERROR|FAIL)' "$OUT/sim.tmp"
}

FIFO="$RTL/tmr_vote.sv $RTL/sync_bits.sv $RTL/ebr_tile.sv $RTL/ebr_4kx4.sv $RTL/ebr_2kx9.sv $RTL/ebr_1kx18.sv $RTL/ebr_512x36.sv $RTL/dc_fifo_write_copy.sv $RTL/dc_fifo_read_copy.sv $RTL/dc_fifo.sv"
PULSE="$RTL/tmr_vote.sv $RTL/sync_bits.sv $RTL/pulse_sync_source_copy.sv $RTL/pulse_sync_destination_copy.sv $RTL/pulse_sync.sv"
PULSE_ONLY="$RTL/pulse_sync_source_copy.sv $RTL/pulse_sync_destination_copy.sv $RTL/pulse_sync.sv"
SECDED="$RTL/secded_pkg.sv $RTL/secded_enc.sv $RTL/secded_dec.sv"
CRC="$RTL/crc32_pkg.sv $RTL/crc32_word.sv"
EBR="$RTL/ebr_tile.sv $RTL/ebr_4kx4.sv $RTL/ebr_2kx9.sv $RTL/ebr_1kx18.sv $RTL/ebr_512x36.sv"

# generated files match their generators
generated() {
  rm -rf "$OUT/gen" && mkdir -p "$OUT/gen/rtl/common" "$OUT/gen/model" &&
  GENERATED_ROOT="$OUT/gen" python3 "$ROOT/scripts/gen_secded.py" &&
  GENERATED_ROOT="$OUT/gen" python3 "$ROOT/scripts/gen_crc.py" &&
  for file in secded_pkg.sv secded_enc.sv secded_dec.sv crc32_pkg.sv; do
    cmp "$OUT/gen/rtl/common/$file" "$RTL/$file" || return 1
  done &&
  for file in secded_tables.h crc_tables.h; do
    cmp "$OUT/gen/model/$file" "$MODEL/$file" || return 1
  done
}
step generated generated

# lint in the three front ends
lint() {
  for width in 12 15 16 24 30 32 36 46 48 64; do
    verilator --lint-only -Wall $SECDED --top-module secded_dec -GDATA_W=$width || return 1
    verilator --lint-only -Wall $SECDED --top-module secded_enc -GDATA_W=$width || return 1
  done
  verilator --lint-only -Wall $CRC --top-module crc32_word || return 1
  verilator --lint-only -Wall $PULSE --top-module pulse_sync || return 1
  verilator --lint-only -Wall "$RTL/sync_bits.sv" --top-module sync_bits -GSTAGES=3 || return 1
  for params in "-GDEPTH=512" "-GDEPTH=1024 -GCOMMIT=1" "-GDEPTH=2048 -GOUTPUT_REG=1" \
                "-GDEPTH=4096 -GCOMMIT=1 -GOUTPUT_REG=1" "-GEBR=0 -GDEPTH=16 -GWIDTH=20 -GCOMMIT=1" "-GDEPTH=64 -GEBR=0 -GLEVEL=0"; do
    verilator --lint-only -Wall "$PRIM/DP16KD.v" $FIFO --top-module dc_fifo $params || return 1
  done
  iverilog -g2012 -o "$OUT/lint.vvp" "$PRIM/DP16KD.v" $SECDED $CRC $FIFO $PULSE_ONLY || return 1
  yosys -q -p "read_slang --keep-hierarchy --blackboxed-module DP16KD $PRIM/DP16KD.v $SECDED $CRC $FIFO $PULSE_ONLY \
    --top dc_fifo --top pulse_sync --top crc32_word --top secded_dec --top secded_enc" || return 1
}
step lint lint

# SECDED: every single error corrected and every double error flagged, then the C++ tables
secded() {
  iverilog -g2012 -o "$OUT/secded.vvp" -s secded_tb $SECDED "$TB/secded_tb.sv" &&
  (cd "$OUT" && simulation vvp -n secded.vvp) &&
  g++ -std=c++17 -O2 -Wall -Wextra -Werror -I"$MODEL" -o "$OUT/model_tables_test" "$TB/model_tables_test.cpp" &&
  (cd "$OUT" && simulation ./model_tables_test)
}
step secded secded

crc_icarus() {
  iverilog -g2012 -o "$OUT/crc.vvp" -s crc32_tb $CRC "$TB/crc32_tb.sv" && simulation vvp -n "$OUT/crc.vvp"
}
step crc_icarus crc_icarus

crc_verilator() {
  verilator --binary --timing -Wno-fatal --top-module crc32_tb -Mdir "$OUT/crc_verilator" $CRC "$TB/crc32_tb.sv" -o crc >/dev/null &&
  simulation "$OUT/crc_verilator/crc"
}
step crc_verilator crc_verilator

ebr() {
  output_reg=$1
  iverilog -g2012 -Pebr_tb.OUTPUT_REG=$output_reg -o "$OUT/ebr$output_reg.vvp" -s ebr_tb "$PRIM/DP16KD.v" $EBR "$TB/ebr_tb.sv" &&
  simulation vvp -n "$OUT/ebr$output_reg.vvp"
}
step ebr_noreg ebr 0
step ebr_outreg ebr 1

pulse() {
  iverilog -g2012 -o "$OUT/pulse.vvp" -s pulse_sync_tb $PULSE "$TB/pulse_sync_tb.sv" && simulation vvp -n "$OUT/pulse.vvp"
}
step pulse_sync pulse

# dual-clock FIFO: random traffic, unrelated clocks, commit and abort, a reset of each side alone
fifo_verilator() {
  build_dir=$OUT/$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dc_fifo_tb -Mdir "$build_dir" \
    "$PRIM/DP16KD.v" $FIFO "$TB/dc_fifo_tb.sv" -o fifo "$@" >/dev/null &&
  simulation "$build_dir/fifo"
}
step fifo_512_commit fifo_verilator fifo_512_commit -GCOMMIT=1
step fifo_1k_outreg_fast_reader fifo_verilator fifo_1k -GDEPTH=1024 -GCOMMIT=1 -GOUTPUT_REG=1 -GWRITE_PERIOD_PS=12500 -GREAD_PERIOD_PS=8000
step fifo_512_commit_upsets fifo_verilator fifo_512_commit_upsets -GCOMMIT=1 -GUPSETS=1
if [ "${QUICK:-0}" != 1 ]; then
  step fifo_512_plain fifo_verilator fifo_512 -GSEED=7
  step fifo_2k fifo_verilator fifo_2k -GDEPTH=2048 -GWRITE_PERIOD_PS=8000 -GREAD_PERIOD_PS=7999 -GSEED=3
  step fifo_4k_commit_outreg fifo_verilator fifo_4k -GDEPTH=4096 -GCOMMIT=1 -GOUTPUT_REG=1 -GWORDS=12000 -GSEED=5
  step fifo_lutram fifo_verilator fifo_lutram -GEBR=0 -GDEPTH=16 -GWIDTH=20 -GCOMMIT=1 -GOUTPUT_REG=1 -GSEED=11
  step fifo_lutram_no_level fifo_verilator fifo_lutram_no_level -GEBR=0 -GDEPTH=64 -GCOMMIT=1 -GLEVEL=0 -GSEED=13
  step fifo_512_plain_upsets fifo_verilator fifo_512_plain_upsets -GUPSETS=1 -GSEED=17
  step fifo_1k_outreg_upsets fifo_verilator fifo_1k_upsets -GDEPTH=1024 -GCOMMIT=1 -GOUTPUT_REG=1 -GWRITE_PERIOD_PS=12500 -GREAD_PERIOD_PS=8000 -GUPSETS=1
  step fifo_lutram_upsets fifo_verilator fifo_lutram_upsets -GEBR=0 -GDEPTH=16 -GWIDTH=20 -GCOMMIT=1 -GOUTPUT_REG=1 -GUPSETS=1 -GSEED=19
  fifo_icarus() {
    iverilog -g2012 -Pdc_fifo_tb.COMMIT=1 -Pdc_fifo_tb.WORDS=2000 -o "$OUT/fifo.vvp" -s dc_fifo_tb "$PRIM/DP16KD.v" $FIFO "$TB/dc_fifo_tb.sv" &&
    simulation vvp -n "$OUT/fifo.vvp"
  }
  step fifo_icarus fifo_icarus
  fifo_icarus_upsets() {
    iverilog -g2012 -Pdc_fifo_tb.COMMIT=1 -Pdc_fifo_tb.UPSETS=1 -o "$OUT/fifo_upsets.vvp" -s dc_fifo_tb "$PRIM/DP16KD.v" $FIFO "$TB/dc_fifo_tb.sv" &&
    simulation vvp -n "$OUT/fifo_upsets.vvp"
  }
  step fifo_icarus_upsets fifo_icarus_upsets
fi

# netlist check of the library's own triplicated modules, NETLIST_PARAMETERS given to read_slang
netlist() {
  name=$1
  top=$2
  shift 2
  yosys -q -l "$OUT/$name.synth.log" -p "read_slang --keep-hierarchy --blackboxed-module DP16KD $PRIM/DP16KD.v $* --top $top \
    ${NETLIST_PARAMETERS:-}; synth_ecp5 -top $top; write_json $OUT/$name.json" >/dev/null &&
  python3 "$ROOT/scripts/tmr_check.py" "$OUT/$name.json"
}
step tmr_check_dc_fifo netlist dc_fifo dc_fifo $FIFO
netlist_commit() {
  NETLIST_PARAMETERS="-G COMMIT=1" netlist "$@"
}
step tmr_check_dc_fifo_commit netlist_commit dc_fifo_commit dc_fifo $FIFO
step tmr_check_pulse_sync netlist pulse_sync pulse_sync $PULSE
step tmr_check_selftest env BUILD="$OUT" "$ROOT/tests/cases/tmr_check/selftest.sh"

echo "run.sh: $passed passed, $(echo $failed | wc -w) failed"
if [ -n "$failed" ]; then
  echo "run.sh: failed:$failed"
  exit 1
fi
exit 0
