#!/bin/sh
# deliberate test bug: the TX port gate of release 1.0, on the clock-free
# reset output alone, planted in the patched copy of the RTL
set -e
file=${1:-build/eco/src}/rtl/tx_fifo.sv
grep -q 'assign port_enable = read_rst_async_n & read_rst_n;' "$file"
sed -i 's/assign port_enable = read_rst_async_n & read_rst_n;/assign port_enable = read_rst_async_n;/' "$file"
