#!/usr/bin/env bash
# writes the placeholder core of the first top-level commit to $1, with the reset pin and three copies of
# every domain reset of the current nic_top; the placeholder takes copy 0 of each
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$1"
mkdir -p "$(dirname "$out")"

git -C "$root" show a5495e6:rtl/top/nic_core.sv \
  | sed -e '0,/^);$/{
              s/^\(  input  logic\)  *\(rst_[a-z_]*\),$/\1 [2:0] \2,/
              s/^\(  input  logic \[NUM_PORTS-1:0\]\)  *rst_rx,$/\1[2:0] rst_rx,/
              s/^\(  input  logic  *\)clk_core,$/\1rst_n,\n&/
            }' \
        -e '/^);$/,${
              s/\brst_\(core\|tag\|sram\|link_l\|link_r\|tx\)\b/&[0]/g
              s/\brst_rx\[port\]/&[0]/g
            }' > "$out"

if [ "$(grep -c '\[2:0\] rst_' "$out")" -ne 7 ] || ! grep -q 'rst_rx\[port\]\[0\]' "$out"; then
  echo "placeholder.sh: the reset edits did not apply to the placeholder core" >&2
  exit 1
fi
