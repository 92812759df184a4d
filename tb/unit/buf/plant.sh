#!/bin/sh
# plants each bug below in a copy of rtl/buf and requires run.sh to fail on it
# a bug whose sed expression no longer changes its file is reported, because it would prove nothing
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/buf}/plant
mkdir -p "$build"
cd "$root"

status=0
total=0
names=""

# each planted copy runs in the background, and the results are read once every run has ended
plant() {
  name=$1
  file=$2
  expression=$3
  total=$((total + 1))
  names="$names $name"
  copy="$build/$name/rtl"
  rm -rf "$build/$name"
  mkdir -p "$copy"
  cp rtl/buf/*.sv "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "rtl/buf/$file" "$copy/$file"; then
    echo "ERROR $name: the expression changes nothing in $file"
    echo unchanged > "$build/$name/result"
    return
  fi
  (
    if BUF_RTL="$copy" BUILD="$build/$name" sh tb/unit/buf/run.sh > "$build/$name/run.log" 2>&1; then
      echo passed > "$build/$name/result"
    else
      echo failed > "$build/$name/result"
    fi
  ) &
}

# an sram reset restarts at its own position instead of the oldest unconfirmed burst
plant restart_position nic_sram_ctrl_copy.sv 's/next.entry_issue = voted.entry_done;/next.entry_issue = voted.entry_issue;/'

# SRAM words reach the read buffer without correction
plant no_correction nic_sram_ctrl.sv 's/read_word <= read_corrected;/read_word <= read_raw;/'

# the sequence bytes of the second header word are swapped
plant header_order nic_buffer_manager.sv 's/head_descriptor.seq\[7:0\], head_descriptor.seq\[15:8\], head_descriptor.seq\[23:16\]/head_descriptor.seq[15:8], head_descriptor.seq[7:0], head_descriptor.seq[23:16]/'

# a free of a free slot goes unreported
plant silent_double_free nic_buffer_manager_copy.sv 's/if (!voted.check_bit_set) begin/if (1'"'"'b0) begin/'

# the read burst is one word short
plant short_read nic_sram_ctrl_copy.sv '/SRAM_READ;$/,/entry_issue + 1/ s/next.left = 6'"'"'(entry.words_minus_one) + 6'"'"'d1;/next.left = 6'"'"'(entry.words_minus_one);/'

# the allocator stays on a full bitmap word
plant scan_stuck nic_buffer_manager_copy.sv 's/^                next.scan_word = voted.scan_word + 9.d1;/                next.scan_word = voted.scan_word;/'

# a bitmap word with a single error is used as read instead of being corrected first
plant bitmap_uncorrected nic_buffer_manager_copy.sv 's/end else if (voted.check_clean) begin/end else begin/'

# an allocated slot is written over the head of the offer queue
plant offer_index nic_buffer_manager.sv 's/offers\[offer_tail\] <=/offers[offer_head] <=/'

# a command is taken from the ring read in the clock of its write
plant ring_read_early nic_sram_ctrl_copy.sv 's/entry_available <= entry_published \&\& voted.entry_issue != entry_head;/entry_available <= voted.entry_issue != entry_head;/'

# a command is taken before its entry has reached the decoded registers
plant entry_stale nic_sram_ctrl_copy.sv 's/ \&\& voted.entry_settle == 2.d0//'

# the write ring words are fetched one clock late
plant fetch_late nic_sram_ctrl_copy.sv 's/fetch = voted.left > 6.d2;/fetch = voted.left > 6'"'"'d1;/'

# a lint fault: a signal is left unused
plant lint_unused nic_buf.sv 's/^  logic \[2:0\]                     read_valid, read_ready;/  logic [2:0]                     read_valid, read_ready, spare;/'

wait
caught=0
for name in $names; do
  case "$(cat "$build/$name/result" 2>/dev/null)" in
    failed)
      echo "caught $name: $(grep -m1 '^ERROR\|^FAIL' "$build/$name/run.log")"
      caught=$((caught + 1));;
    passed)
      echo "MISSED $name: run.sh passed with the bug"
      status=1;;
    *)
      status=1;;
  esac
done

echo "caught $caught of $total"
[ "$caught" -eq "$total" ] || status=1
exit $status
