#!/usr/bin/env bash
# planted faults in copies of the testbench models and the design; every copy must fail the case named with it.
# Names given as arguments run only those plants.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${PLANT_BUILD:-$root/build/tbtop/plant}"
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j "${JOBS:-6}"
       -CFLAGS "-std=c++17 -O1 -I$root/model -I$work/src")
model_cpp=("$root"/model/{codec,world,nic,farm,nic_model_api}.cpp)

# name, file, sed edit, top, case
plants=(
  "phy_nibbles|tb_phy.sv|s/tx_byte\[3:0\] = txd;/tx_byte[7:4] = txd;/|tb_models|model_phy_loopback"
  "phy_gap|harness.cpp|s/if (phy.position == phy.current.size()) phy.gap = 12;/if (phy.position == phy.current.size()) phy.gap = 4;/|tb_models|model_phy_loopback"
  "sram_late_data|tb_sram.sv|s/parameter real DATA_RETURN_PS = 1500.0/parameter real DATA_RETURN_PS = 9833.0/|tb_models|model_sram"
  "sram_write_lost|harness.cpp|s/harness->sram_data\[index\] = uint64_t(data\[0\])/harness->sram_data[index] ^= uint64_t(data[0])/|tb_models|model_sram"
  "sram_flip_lost|harness.cpp|s/if (bit < 64) harness->sram_data\[address\] ^= uint64_t(1) << bit;/if (bit < 0) harness->sram_data[address] ^= 1;/|tb_models|model_sram_flip"
  "code_table|code8b10b.h|s/\"100111\", \"011101\", \"101101\", \"110001\"/\"100111\", \"011101\", \"101101\", \"110010\"/|tb_top|placeholder_loopback"
  "board_bit_order|tb_board_lane.sv|s/delay = offset + k \* unit;/delay = offset + (3 - k) * unit;/|tb_top|placeholder_loopback"
  "reset_copy_late|rtl/top/nic_clocks.sv|s/!done_l\[copy\], 3'b000}/!done_l[copy], 2'b00, copy == 2 \&\& !done_l[copy]}/|tb_top|placeholder_loopback"
)

passed=0
failed=0
for plant in "${plants[@]}"; do
  IFS='|' read -r name file edit top case_name <<< "$plant"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then continue; fi
  src="$work/$name/src"
  rm -rf "$work/$name"
  mkdir -p "$src"
  cp "$root"/tb/top/*.sv "$root"/tb/top/*.cpp "$root"/tb/top/*.h "$src/"

  # a fault in the design goes into a copy of its file, which replaces the original in the source list
  planted="$src/$(basename "$file")"
  original="$root/tb/top/$file"
  case "$file" in
    rtl/*) original="$root/$file"; cp "$original" "$planted" ;;
  esac
  sed -i "$edit" "$planted"
  if cmp -s "$planted" "$original"; then
    echo "FAIL $name: the edit does not apply to $file"
    failed=$((failed + 1))
    continue
  fi
  sources=("$src/tb_dpi.sv")
  if [ "$top" = tb_models ]; then
    sources+=("$src/tb_phy.sv" "$src/tb_sram.sv" "$src/tb_models.sv")
  else
    bash "$root/tb/top/placeholder.sh" "$work/$name/nic_core.sv"
    sources=("$src/tb_delayf.sv")
    for model in "$root"/sim/prim/*.v; do
      [ "$(basename "$model")" = DELAYF.v ] || sources+=("$model")
    done
    for rtl in $(cat "$root/flow/rtl_files.f"); do
      case "$rtl" in
        rtl/top/nic_core.sv) sources+=("$work/$name/nic_core.sv") ;;
        "$file") sources+=("$planted") ;;
        *) sources+=("$root/$rtl") ;;
      esac
    done
    sources+=("$src/tb_dpi.sv" "$src/tb_board_lane.sv" "$src/tb_phy.sv" "$src/tb_sram.sv" "$src/tb_top.sv")
  fi
  flags[-1]="-std=c++17 -O1 -I$root/model -I$src"
  if ! (cd "$work/$name" && verilator "${flags[@]}" +define+PLACEHOLDER_CORE --top-module "$top" -Mdir obj -o ../sim \
        "${sources[@]}" "$src/harness.cpp" "${model_cpp[@]}" > build.log 2>&1); then
    echo "FAIL $name: does not build ($work/$name/build.log)"
    failed=$((failed + 1))
    continue
  fi
  "$work/$name/sim" +case="$case_name" +limit_us=200 > "$work/$name/run.log" 2>&1
  if grep -q "^CASE $case_name: PASS" "$work/$name/run.log"; then
    echo "FAIL $name: $case_name still passes"
    failed=$((failed + 1))
  else
    echo "PASS $name: $case_name fails ($(grep -m1 '^FAIL' "$work/$name/run.log" | cut -c1-100))"
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
