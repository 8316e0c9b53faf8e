#!/bin/sh
# deliberate test bug: no TX FIFO restart on a return to the deskew search
# before TX start, as in release 1.0, planted in the patched copy of the RTL
set -e
file=build/eco/src/rtl/lttpr.sv
grep -q 'assign band_tx_release = tx_release & ~tx_flush_q;' "$file"
sed -i 's/assign band_tx_release = tx_release & ~tx_flush_q;/assign band_tx_release = tx_release;/' "$file"
