#!/usr/bin/env bash
# four-state run of nic_top in icarus; PLANT=1 forces an unknown MISO and must fail
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${ICARUS_BUILD:-$root/build/tbtop/icarus}"
mkdir -p "$build"
cd "$root"
iverilog -g2012 -o "$build/tb_four_state.vvp" -s tb_four_state sim/prim/*.v $(cat flow/rtl_files.f) \
  tb/icarus/tb_four_state.sv > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "0 passed, 1 failed"; exit 1; }
plant=()
[ "${PLANT:-0}" = 1 ] && plant=(+plant)
vvp -n "$build/tb_four_state.vvp" "${plant[@]}" "$@" | tee "$build/run.log"
grep -q "^[1-9][0-9]* passed, 0 failed" "$build/run.log"
