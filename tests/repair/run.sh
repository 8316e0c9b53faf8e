#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : repair benches on a release's sources
# ----------------------------------------------------------------------------
# usage: run.sh SOURCES [--expect-fail] [BENCH ...]
#
# SOURCES holds rtl/ and tb/ of a release. Each bench of benches.tsv, or of
# the table that REPAIR_TABLE names (or the names given), is built in
# Verilator with every RTL file of SOURCES and the bench's parts, at the
# FIFO depth its row names, and run. A bench
# passes on exit status 0 and its own "PASS name" line. With --expect-fail
# every bench must instead end with its own "FAIL name" line: a build fault,
# a time-out or a missing verdict counts against both forms.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD:-build}")/repair_tests
jobs=${REPAIR_JOBS:-4}
time_limit=${REPAIR_TIME_LIMIT:-600}

sources=${1:-}
[[ -n $sources && -d $sources/rtl && -d $sources/tb ]] || { echo "repair tests: FAIL, no rtl/ and tb/ in '$sources'"; exit 2; }
sources=$(realpath "$sources")
shift
expect=pass
if [[ ${1:-} == --expect-fail ]]; then
  expect=fail
  shift
fi

for tool in verilator timeout realpath sed; do
  command -v $tool > /dev/null || { echo "repair tests: FAIL, $tool not found"; exit 2; }
done

table=${REPAIR_TABLE:-$root/tests/repair/benches.tsv}
[[ -f $table ]] || { echo "repair tests: FAIL, no $table"; exit 2; }

# Bench rows: name, FIFO depth and plusargs. A row with several depths,
# separated by commas, runs the bench at each as name@depth.
declare -a names=()
declare -A depth=()
declare -A plusargs=()
while IFS=$'\t' read -r name fifo_depth args; do
  [[ -z $name || $name == \#* ]] && continue
  [[ -f $root/tests/repair/$name.sv ]] || { echo "repair tests: FAIL, no tests/repair/$name.sv"; exit 2; }
  [[ $fifo_depth =~ ^[0-9]+(,[0-9]+)*$ ]] || { echo "repair tests: FAIL, bad depth '$fifo_depth' for $name"; exit 2; }
  if [[ $fifo_depth == *,* ]]; then
    for value in ${fifo_depth//,/ }; do
      names+=("$name@$value")
      depth[$name@$value]=$value
      plusargs[$name@$value]=${args:-}
    done
  else
    names+=("$name")
    depth[$name]=$fifo_depth
    plusargs[$name]=${args:-}
  fi
done < "$table"
[[ ${#names[@]} -gt 0 ]] || { echo "repair tests: FAIL, no bench in $table"; exit 2; }

if [[ $# -gt 0 ]]; then
  declare -a chosen=()
  for name in "$@"; do
    found=no
    for entry in "${names[@]}"; do
      if [[ $entry == "$name" || ${entry%@*} == "$name" ]]; then
        chosen+=("$entry")
        found=yes
      fi
    done
    [[ $found == yes ]] || { echo "repair tests: FAIL, $name is not in $table"; exit 2; }
  done
  names=("${chosen[@]}")
fi

variant=$(basename "$(dirname "$sources")")-$(basename "$sources")-$expect-$(basename "$table" .tsv)
work=$build/$variant
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sources at each depth
# ============================================================================
tree_for_depth() {
  local value=$1
  local tree=$work/src-$value
  if [[ ! -d $tree ]]; then
    mkdir -p "$tree"
    cp -r "$sources/rtl" "$sources/tb" "$tree/"
    chmod -R u+w "$tree"
    sed -i -E "s/(localparam int FIFO_DEPTH += )[0-9]+;/\1$value;/" "$tree/rtl/lttpr_pkg.sv"
    grep -qE "localparam int FIFO_DEPTH += $value;" "$tree/rtl/lttpr_pkg.sv" \
      || { echo "repair tests: FAIL, FIFO_DEPTH not set to $value"; exit 2; }
  fi
  echo "$tree"
}

# ============================================================================
# Benches
# ============================================================================
failures=0
for name in "${names[@]}"; do
  bench=${name%@*}
  tree=$(tree_for_depth "${depth[$name]}") || exit 2
  folder=$work/$name
  mkdir -p "$folder"
  rtl_files=("$tree/rtl/lttpr_pkg.sv")
  for file in "$tree"/rtl/*.sv; do
    [[ $file == */lttpr_pkg.sv ]] || rtl_files+=("$file")
  done
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --top-module "$bench" -Mdir "$folder" -o "$bench" -I"$tree/tb" \
       "${rtl_files[@]}" \
       "$root"/tests/unit/models/{ICGx2,AO22x2,INVx2,BUFx4}_ASAP7_75t_R.sv \
       "$tree/tb/models/fakeram_32x46.sv" \
       "$tree/tb/lttpr_tb_pkg.sv" "$tree/tb/lane_source.sv" "$tree/tb/lane_monitor.sv" \
       "$tree/tb/axi_master.sv" "$tree/tb/aux_device.sv" \
       "$root/tests/repair/$bench.sv" > "$folder/build.log" 2>&1; then
    echo "FAIL $name (build, see $folder/build.log)"
    failures=$((failures + 1))
    continue
  fi
  # shellcheck disable=SC2086
  (cd "$folder" && timeout "$time_limit" "./$bench" ${plusargs[$name]} +cases=$root/tests/cases > run.log 2>&1)
  status=$?
  if [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q "^PASS $bench" "$folder/run.log"; then
      echo "PASS $name"
    else
      echo "FAIL $name (status $status, see $folder/run.log)"
      failures=$((failures + 1))
    fi
  else
    if [[ $status -ne 124 ]] && grep -q "^FAIL $bench" "$folder/run.log" && ! grep -q "^PASS $bench" "$folder/run.log"; then
      echo "FAILS AS EXPECTED $name: $(grep -m1 "^FAIL $bench" "$folder/run.log")"
    else
      echo "FAIL $name (expected its own FAIL line; status $status, see $folder/run.log)"
      failures=$((failures + 1))
    fi
  fi
done

if [[ $failures -gt 0 ]]; then
  echo "repair tests: $failures of ${#names[@]} benches did not give the expected verdict ($expect)"
  exit 1
fi
echo "repair tests: all ${#names[@]} benches gave the expected verdict ($expect)"
