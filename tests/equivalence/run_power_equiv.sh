#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_power_equiv.sh : release 1.2 RTL proved equal to release 1.1 RTL
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD:-build}")/power_equiv
proof_run=${PROOF_RUN:-python3 $root/tools/power_equiv.py}
threads=${PROOF_THREADS:-4}

# The planted copy drops the read condition from each SRAM clock gate's
# enable, so reads no longer reach the read data and the proof must fail.
variant=rtl
case "${1:-}" in
  "") ;;
  --planted) variant=planted ;;
  *) echo "usage: run_power_equiv.sh [--planted]" >&2; exit 2 ;;
esac

work=$build/$variant
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "power equivalence: FAIL, $*"
  exit 1
}

for tool in yosys patch python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ -n ${LIBERTY:-} ]] || fail "no Liberty files in LIBERTY"

# ============================================================================
# Sources of both releases
# ============================================================================
# Release 1.1 is rtl/ and tb/ with eco/, release 1.2 adds power/ after it.
apply_patches() {
  local folder=$1
  shift
  cp -r "$root/rtl" "$root/tb" "$folder/" || fail "no rtl or tb"
  for patch_file in "$@"; do
    patch -s -p1 -d "$folder" < "$patch_file" >> "$folder/patch.log" 2>&1 \
      || fail "$(basename "$patch_file") does not apply to $folder"
  done
}

eco_patches=$(ls "$root"/eco/*.patch 2> /dev/null | sort)
power_patches=$(ls "$root"/power/*.patch 2> /dev/null | sort)
[[ -n $power_patches ]] || fail "no patch in power/"
mkdir -p "$work/release_1.1" "$work/release_1.2"
apply_patches "$work/release_1.1" $eco_patches
apply_patches "$work/release_1.2" $eco_patches $power_patches

if [[ $variant == planted ]]; then
  python3 - "$work/release_1.2/rtl/sram_32x46.sv" <<'PY' || fail "no SRAM clock gate enable to plant in"
import re, sys
path = sys.argv[1]
text = open(path).read()
gate = re.search(r"clock_gate u_clock_gate \(.*?\);", text, re.S)
if not gate or gate.group(0).count(".enable      (enable)") != 1:
    sys.exit(1)
planted = gate.group(0).replace(".enable      (enable)", ".enable      (enable & write_enable)")
open(path, "w").write(text.replace(gate.group(0), planted))
PY
fi

# Every file of rtl/, the package first, as synthesis reads them
rtl_files() {
  echo "$1/rtl/lttpr_pkg.sv" $(ls "$1"/rtl/*.sv | grep -v '/lttpr_pkg\.sv$' | sort)
}

cell_names="AO22x2 BUFx4 ICGx2 INVx2"
cell_models=""
cell_boxes=""
for cell in $cell_names; do
  cell_models="$cell_models $root/tests/unit/models/${cell}_ASAP7_75t_R.sv"
  cell_boxes="$cell_boxes --blackboxed-module ${cell}_ASAP7_75t_R"
done

# ============================================================================
# Proof of each level
# ============================================================================
# The lane first, then the top with the lane as a box and the SRAM as its
# model. Registers behind a gate that release 1.1 lacks become enabled
# registers on the gate's input clock, enabled by the gate's enable OR its
# test enable; gates that release 1.1 has stay cells on both sides. A new
# gate that clocks only such kept gates is folded into their enables, and
# they move to its input clock. The netlist without the rewrite, its gates
# taken as enables by the checker, must pass as well.
proof_level() {
  local level=$1 design=$2 boxes=$3
  local folder=$work/$level
  mkdir -p "$folder"
  local clocks
  clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' \
    "$root/$design") || fail "no clocks in $design"

  local box_options="" release
  for box in $boxes; do
    box_options="$box_options --blackboxed-module $box"
  done

  # Both releases read alike, memories as registers
  for release in release_1.1 release_1.2; do
    cat > "$folder/read_$release.ys" <<YS
read_slang --top $level --single-unit --ignore-timing --ignore-assertions $cell_boxes $box_options $cell_models $work/$release/tb/models/fakeram_32x46.sv $(rtl_files "$work/$release")
hierarchy -top $level
proc
flatten
memory -nomap
memory_map
opt_dff -nodffe -nosdff
opt_clean
tee -q -o $folder/gates_$release.txt select -list t:ICGx2_ASAP7_75t_R
write_rtlil $folder/$release.il
YS
    yosys -q -l "$folder/read_$release.log" "$folder/read_$release.ys" > /dev/null 2>&1 \
      || fail "$level: $release not read, see $folder/read_$release.log"
  done

  # Gate rewrite of release 1.2
  python3 "$root/tests/equivalence/gates_to_enables.py" --top "$level" --input "$folder/release_1.2.il" \
    --output "$folder/release_1.2_enabled.il" --report "$folder/gates.tsv" --keep-list "$folder/gates_release_1.1.txt" \
    || { grep "^refused" "$folder/gates.tsv"; fail "$level: gates not rewritten, see $folder/gates.tsv"; }

  # Release 1.2 as netlists of generic gates, rewritten and as it stands
  local netlist
  for netlist in release_1.2_enabled release_1.2; do
    cat > "$folder/write_$netlist.ys" <<YS
read_rtlil $folder/$netlist.il
hierarchy -top $level
check -assert
techmap
setundef -zero
opt_clean
tee -q -o $folder/$netlist.stat stat
write_verilog -noattr -noexpr $folder/$netlist.v
YS
    yosys -q -l "$folder/write_$netlist.log" "$folder/write_$netlist.ys" > /dev/null 2>&1 \
      || fail "$level: no netlist $netlist, see $folder/write_$netlist.log"
  done

  local options=""
  for lib in $LIBERTY; do
    options="$options --lib $lib"
  done
  for clock in $clocks; do
    options="$options --clock $clock"
  done
  for box in $boxes; do
    options="$options --blackbox $box"
  done
  $proof_run --top "$level" --golden-rtl $(rtl_files "$work/release_1.1") "$work/release_1.1/tb/models/fakeram_32x46.sv" \
    --candidate "$folder/release_1.2_enabled.v" --gated-candidate "$folder/release_1.2.v" --work "$folder/check" --summary "$folder/summary.json" \
    --constant scan_en=0 --threads "$threads" $options
}

failed=""
proof_level lttpr_lane designs/lttpr_lane.json "" || failed="$failed lttpr_lane"
proof_level lttpr design.json lttpr_lane || failed="$failed lttpr"

# ============================================================================
# Summary
# ============================================================================
python3 - "$work" <<'PY'
import json, os, sys
work = sys.argv[1]
print(f"{'Level':<11} {'Verdict':<15} {'Registers':<9} {'Gates':>5} {'Gated bits':>10} {'Register bits':>13} "
      f"{'Outputs':>7} {'Box pins':>8} {'Open':>4} {'As enables':<15} {'Time s':>6}")
for level in ("lttpr_lane", "lttpr"):
    gates = bits = 0
    report = os.path.join(work, level, "gates.tsv")
    if os.path.exists(report):
        for line in open(report):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "enabled":
                gates += 1
                bits += int(fields[2].split()[2])
            elif fields[0] == "folded":
                gates += 1
    path = os.path.join(work, level, "summary.json")
    if not os.path.exists(path):
        print(f"{level:<11} {'not run':<15} {'':<9} {gates:>5} {bits:>10}")
        continue
    s = json.load(open(path))["summary"]
    registers = f"{s['candidate_register_bits']}/{s['golden_register_bits']}"
    print(f"{level:<11} {s['verdict']:<15} {s['registers']:<9} {gates:>5} {bits:>10} {registers:>13} "
          f"{s['outputs']:>7} {s['box_pins']:>8} {s['open']:>4} {s['gates_as_enables']:<15} {s['wall_s']:>6}")
PY

if [[ -n $failed ]]; then
  fail "not proved ($variant):$failed, see $work"
fi
echo "power equivalence: PASS ($variant) in $((SECONDS - start)) s"
