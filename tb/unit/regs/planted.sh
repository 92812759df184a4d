#!/bin/sh
# plants one bug at a time in a copy of rtl/regs and requires the unit checks to fail on each
# the netlist check is planted with SYNTH_ONLY, the others run the smoke test
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/regs}/planted
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

missed=""

plant() {
  name=$1 file=$2 from=$3 to=$4 check=$5
  copy="$build/$name"
  rm -rf "$copy"
  cp -r rtl/regs "$copy"
  grep -qF -- "$from" "$copy/$file" || { echo "planted.sh: $name finds no line to change"; missed="$missed $name"; return; }
  python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if [ "$check" = netlist ]; then
    REGS_RTL="$copy" SYNTH_ONLY=1 BUILD="$copy/build" tb/unit/regs/ooc.sh > "$copy/check.log" 2>&1
  else
    REGS_RTL="$copy" BUILD="$copy/build" tb/unit/regs/run.sh > "$copy/check.log" 2>&1
  fi
  if [ $? -eq 0 ]; then
    echo "MISSED $name"
    missed="$missed $name"
  else
    echo "caught $name: $(grep -m1 "^ERROR\|^FAIL\|  FAIL" "$copy/check.log")"
  fi
}

plant spi_write_command nic_regs_copy.sv "shift_next[7:0] == 8'h02" "shift_next[7:0] == 8'h12" smoke
plant core_tag_coupling nic_regs_copy.sv "requests[1:0] = 2'b11;" "requests[1:0] = requests[1:0];" smoke
plant counter_increment nic_upset_log.sv "counter_fixed[31:0] + 32'd1;" "counter_fixed[31:0] + 32'd0;" smoke
plant monitor_present nic_regs_copy.sv "window_end ? voted.monitor_seen | change : voted.clock_present" "'1" smoke
plant unknown_output nic_regs.sv "assign spi_miso = miso_voted;" "assign spi_miso = 1'bx;" smoke
plant count_step nic_upset_log_copy.sv "next.step = 3'd0;" "next.step = voted.step;" smoke
plant incarnation_follow nic_regs_copy.sv "!used_ahead[7]) next.settings.incarnation = used;" "!used_ahead[7]) next.settings.incarnation = voted.settings.incarnation;" smoke
plant shared_monitor_cone nic_regs.sv "assign monitor[k][m] = beacon[m][k];" "assign monitor[k][m] = beacon[m][0] ^ beacon[m][1];" netlist

if [ -n "$missed" ]; then
  echo "FAIL planted bugs not caught:$missed"
  exit 1
fi
echo "PASS every planted bug caught"
