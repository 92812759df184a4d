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

# an sram reset restarts at its own position instead of the oldest unconfirmed command
plant restart_position nic_sram_ctrl_copy.sv 's/next.entry_issue = voted.entry_done;/next.entry_issue = voted.entry_issue;/'

# SRAM words reach the read buffer without correction
plant no_correction nic_sram_ctrl.sv 's/buffer_write_data <= read_corrected;/buffer_write_data <= read_held;/'

# the sequence bytes of the second header word are swapped
plant header_order nic_buffer_manager.sv 's/descriptor.seq\[7:0\], descriptor.seq\[15:8\], descriptor.seq\[23:16\]/descriptor.seq[15:8], descriptor.seq[7:0], descriptor.seq[23:16]/'

# a free of a free slot goes unreported
plant silent_double_free nic_buffer_manager_copy.sv 's/if (!bitmap_fields.bit_set) begin/if (1'"'"'b0) begin/'

# the read burst is one word short
plant short_read nic_sram_ctrl_copy.sv 's/^            next.fsm = SRAM_READ;/            next.fsm = SRAM_READ;\n            next.left = pipe.entry.words_minus_one - 1'"'"'b1;/'

# the allocator stays on a full bitmap word
plant scan_stuck nic_buffer_manager_copy.sv 's/^                scan_step = 1.b1;/                scan_step = 1'"'"'b0;/'

# a bitmap word with a single error is used as read instead of being corrected first
plant bitmap_uncorrected nic_buffer_manager_copy.sv 's/end else if (bitmap_fields.single_error) begin/end else if (1'"'"'b0) begin/'

# an allocated slot is written over the head of the offer queue
plant offer_index nic_buffer_manager.sv 's/offers\[offer_tail\] <=/offers[offer_head] <=/'

# a command is taken from the ring read in the clock of its write
plant ring_read_early nic_sram_ctrl_copy.sv 's/entry_ready = \&pipe.entry_shown \&\& /entry_ready = entry_to_gray(voted.entry_issue) != head_voted \&\& /'

# a command is taken before its entry reaches the registers of the copies
plant entry_stale nic_sram_ctrl_copy.sv 's/ \&\& voted.entry_settle <= 3.d1//'

# the write ring words are fetched one clock late
plant fetch_late nic_sram_ctrl_copy.sv 's/fetch = voted.left > 5.d1;/fetch = voted.left > 5'"'"'d0;/'

# a core reset drops the write data of commands already at the pins
plant dq_undriven nic_sram_ctrl_copy.sv 's/reset_pipe.write_valid = {pipe.write_valid\[1:0\], 1.b0};/reset_pipe.write_valid = '"'"'0;/'

# payload words land on the header words of their region
plant region_offset nic_sram_ctrl_copy.sv 's/6.(pipe.return_index\[LAST-1\]) + 6.(HEADER_WORDS)/6'"'"'(pipe.return_index[LAST-1]) + 6'"'"'(HEADER_WORDS - 1)/'

# the copies act on the decoded command fields without their parity check
plant fields_unchecked nic_buffer_manager_copy.sv 's/assign command_ok = !(^command_fields);/assign command_ok = 1'"'"'b1;/'

# copies b and c vote their own state twice, so an upset in them is never repaired
plant vote_missing nic_buffer_manager_copy.sv 's/    .a(state_all\[0\]),/    .a(state),/'

# writes are confirmed later, so that a read and a write can be confirmed in the same clock
plant done_late buf_pkg.sv 's/localparam int WRITE_DONE_STAGES = 7;/localparam int WRITE_DONE_STAGES = 11;/'

# a port FIFO emptied between two words of a record is noticed only through a refused word
plant flush_unseen nic_buffer_manager_copy.sv 's/if (voted.send_state != SEND_IDLE \&\& !writable/if (pipe.record_valid \&\& !writable/'

# the age goes into the header word before the last
plant age_early nic_buffer_manager_copy.sv 's/pipe_next.buffer_stamp = voted.send_index == 6.d3/pipe_next.buffer_stamp = voted.send_index == 6'"'"'d2/'

# the age goes with its data bits but without the change of its check bits
plant age_unchecked nic_buffer_manager.sv 's/stamp_check <= word_stamp ? /stamp_check <= 1'"'"'b0 ? /'

# the age is taken from the arrival time of the region being built
plant age_region nic_buffer_manager.sv 's/arrival_selected <= region_arrival\[buffer_address\[RECORD_PTR_W+REGION_W-1 -: RECORD_PTR_W\]\];/arrival_selected <= region_arrival[record_tail];/'

# a lint fault: a signal is left unused
plant lint_unused nic_buf.sv 's/^  logic \[2:0\]\[ENTRY_PTR_W-1:0\]    entry_head_gray, entry_done_gray;/  logic [2:0][ENTRY_PTR_W-1:0]    entry_head_gray, entry_done_gray, spare;/'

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
