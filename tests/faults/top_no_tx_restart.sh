#!/bin/sh
# deliberate test bug: no TX FIFO restart on a return to the deskew search
# before TX start, as in release 1.0, planted in the patched copy of the RTL
set -e
file=${1:-build/eco/src}/rtl/tx_start_control.sv
if grep -q 'assign restart       = aligned_q & ~aligned_sync & ~tx_start_q;' "$file"; then
  sed -i 's/assign restart       = aligned_q & ~aligned_sync & ~tx_start_q;/assign restart       = 1'"'"'b0;/' "$file"
else
  grep -q 'assign restart         = (aligned_q & ~aligned_sync & ~tx_start_q) | split_underflow;' "$file"
  sed -i 's/assign restart         = (aligned_q & ~aligned_sync & ~tx_start_q) | split_underflow;/assign restart         = split_underflow;/' "$file"
fi
