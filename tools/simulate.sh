#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# simulate.sh : four-state Poppy run of one bench
# ----------------------------------------------------------------------------
set -uo pipefail

files=$1
top=$2
log=$3

if ! command -v poppy > /dev/null; then
  echo "simulate.sh: poppy not found" | tee "$log"
  exit 2
fi

# Timing paths and checks of the cell models are off, so a netlist runs in
# zero delay from X. The status is nonzero on $error, $fatal, a build fault
# or a run that outlasts the time limit.
timeout "${SIM_TIME_LIMIT:-900}" poppy sim -nospecify --threads 4 --build-threads 4 --timescale 1ns/1ps \
  -f "$files" --top "$top" > "$log" 2>&1
