#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# levels.sh : TX FIFO level histograms of repair benches by depth
# ----------------------------------------------------------------------------
# usage: levels.sh SOURCES "DEPTH ..." BENCH ...
#
# Each bench is copied with level_monitor.svh included before its last
# endmodule and run by run.sh at each depth. The LEVELS lines of every run
# are printed; a run without them fails.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD:-build}")/levels
sources=$(realpath "$1")
depths=$2
shift 2
[[ $# -gt 0 ]] || { echo "levels: FAIL, no bench named"; exit 2; }

rm -rf "$build"
mkdir -p "$build/root/tests/repair"
ln -s "$root/tests/unit" "$root/tests/cases" "$build/root/tests/"
cp "$root/tests/repair/run.sh" "$build/root/tests/repair/"

status=0
for depth in $depths; do
  table=$build/root/tests/repair/levels_$depth.tsv
  : > "$table"
  for name in "$@"; do
    python3 - "$root/tests/repair/$name.sv" "$build/root/tests/repair/$name.sv" "$root/tests/repair/level_monitor.svh" <<'PYTHON'
import sys
source, target, monitor = sys.argv[1:]
text = open(source).read()
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"levels: FAIL, no endmodule in {source}")
open(target, "w").write(text[:end] + f'`include "{monitor}"\n' + text[end:])
PYTHON
    printf '%s\t%s\t+verilator+error+limit+1000\n' "$name" "$depth" >> "$table"
  done
  BUILD=$build/depth_$depth REPAIR_TABLE=$table "$build/root/tests/repair/run.sh" "$sources" > "$build/depth_$depth.log" 2>&1
  for name in "$@"; do
    log=$(ls "$build"/depth_$depth/repair_tests/*/"$name"/run.log 2>/dev/null)
    verdict=$(grep -m1 -E "^(PASS|FAIL) $name" "$log" 2>/dev/null)
    lines=$(grep "^LEVELS" "$log" 2>/dev/null)
    if [[ -z $lines ]]; then
      echo "$name depth $depth: FAIL, no LEVELS lines"
      status=1
      continue
    fi
    echo "$name depth $depth: ${verdict:-no verdict}"
    echo "$lines"
  done
done
exit $status
