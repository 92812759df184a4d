#!/usr/bin/env bash
# writes the placeholder core of the first top-level commit to $1, with the reset pin and three copies of
# every domain reset of the current nic_top; the placeholder takes copy 0 of each
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$1"
mkdir -p "$(dirname "$out")"

git -C "$root" show a5495e6:rtl/top/nic_core.sv \
  | sed -e 's/^\(  input  logic  *\)\(rst_[a-z_]*\),$/\1[2:0] \2_copies,/' \
        -e 's/^\(  input  logic \[NUM_PORTS-1:0\]  *\)rst_rx,$/\1[2:0] rst_rx_copies,/' \
        -e 's/^\(  input  logic  *\)clk_core,$/\1rst_n,\n&/' \
        -e '0,/^);$/s//);\
\
  logic rst_core, rst_tag, rst_sram, rst_link_l, rst_link_r, rst_tx;\
  logic [NUM_PORTS-1:0] rst_rx;\
\
  assign {rst_core, rst_tag, rst_sram} = {rst_core_copies[0], rst_tag_copies[0], rst_sram_copies[0]};\
  assign {rst_link_l, rst_link_r, rst_tx} = {rst_link_l_copies[0], rst_link_r_copies[0], rst_tx_copies[0]};\
  for (genvar port = 0; port < NUM_PORTS; port++) begin : rx_resets\
    assign rst_rx[port] = rst_rx_copies[port][0];\
  end/' > "$out"

if [ "$(grep -c '_copies' "$out")" -ne 10 ]; then
  echo "placeholder.sh: the port edits did not apply to the placeholder core" >&2
  exit 1
fi
