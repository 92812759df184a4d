#!/bin/sh
# plants each bug below in a copy of rtl/buf and requires run.sh to fail on it
# a bug whose sed expression no longer changes its file is reported, because it would prove nothing
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/buf}/plant
mkdir -p "$build"
cd "$root"

status=0
caught=0
total=0

plant() {
  name=$1
  file=$2
  expression=$3
  total=$((total + 1))
  copy="$build/$name/rtl"
  rm -rf "$build/$name"
  mkdir -p "$copy"
  cp rtl/buf/*.sv "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "rtl/buf/$file" "$copy/$file"; then
    echo "ERROR $name: the expression changes nothing in $file"
    status=1
    return
  fi
  if BUF_RTL="$copy" BUILD="$build/$name" sh tb/unit/buf/run.sh > "$build/$name/run.log" 2>&1; then
    echo "MISSED $name: run.sh passed with the bug"
    status=1
  else
    echo "caught $name: $(grep -m1 '^ERROR\|^FAIL' "$build/$name/run.log")"
    caught=$((caught + 1))
  fi
}

# an sram reset restarts at its own position instead of the oldest unconfirmed burst
plant restart_position nic_sram_ctrl_copy.sv 's/next.entry_issue = voted.entry_done;/next.entry_issue = voted.entry_issue;/'

# SRAM words reach the read buffer without correction
plant no_correction nic_sram_ctrl.sv 's/read_word <= read_corrected;/read_word <= read_raw;/'

# the sequence bytes of the second header word are swapped
plant header_order nic_buffer_manager.sv 's/head_descriptor.seq\[7:0\], head_descriptor.seq\[15:8\], head_descriptor.seq\[23:16\]/head_descriptor.seq[15:8], head_descriptor.seq[7:0], head_descriptor.seq[23:16]/'

# a free of a free slot goes unreported
plant silent_double_free nic_buffer_manager_copy.sv 's/if (!bitmap_word\[op_bit\]) begin/if (1'"'"'b0) begin/'

# the read burst is one word short
plant short_read nic_sram_ctrl_copy.sv '/SRAM_READ;$/,/entry_issue + 1/ s/next.left = 6'"'"'(entry.words_minus_one) + 6'"'"'d1;/next.left = 6'"'"'(entry.words_minus_one);/'

# a lint fault: a signal is left unused
plant lint_unused nic_buf.sv 's/^  logic \[2:0\]                     read_valid, read_ready;/  logic [2:0]                     read_valid, read_ready, spare;/'

echo "caught $caught of $total"
[ "$caught" -eq "$total" ] || status=1
exit $status
