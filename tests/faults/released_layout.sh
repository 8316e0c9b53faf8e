#!/bin/sh
# deliberate test bug: the released layout of one level in place of its ECO,
# so that the gate-level runs read the netlist of release 1.0
# usage: released_layout.sh lttpr_lane|lttpr
set -e
level=$1
cp "build/$level/6_final.def" "build/eco/$level/6_final.def"
