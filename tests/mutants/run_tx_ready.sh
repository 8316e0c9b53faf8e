#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_tx_ready.sh : proof that lane 1's TX ready never decides the band AND
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD:-build}")/mutants

# The split copy holds lane 1's TX FIFO in reset with rx1_rst_n as well,
# so the lanes no longer restart together and the proof must fail.
variant=rtl
case "${1:-}" in
  "") ;;
  --split-lane1) variant=split-lane1 ;;
  *) echo "usage: run_tx_ready.sh [--split-lane1]" >&2; exit 2 ;;
esac

work=$build/tx_ready_$variant
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "TX ready proof: FAIL, $*"
  exit 1
}

for tool in yosys yosys-abc patch python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ============================================================================
# Sources, with the patches applied to a copy
# ============================================================================
# PATCH_DIRS names the folders of patches in order: eco for release 1.1,
# eco and power for release 1.2.
cp -r "$root/rtl" "$root/tb" "$work/" || fail "no rtl or tb"
for dir in ${PATCH_DIRS:-eco}; do
  for patch in "$root"/$dir/*.patch; do
    [[ -e $patch ]] || fail "no patches in $dir"
    patch -s -p1 -d "$work" < "$patch" >> "$work/patch.log" 2>&1 || fail "$(basename "$patch") does not apply"
  done
done

if [[ $variant == split-lane1 ]]; then
  python3 - "$work/rtl/lttpr.sv" <<'PY' || fail "no lane 1 TX reset to split"
import re, sys
path = sys.argv[1]
text = open(path).read()
block = re.search(r"lttpr_lane u_lane1 \(.*?\);", text, re.S)
if not block or block.group(0).count(".tx_rst_n             (lane_tx_rst_n)") != 1:
    sys.exit(1)
split = block.group(0).replace(".tx_rst_n             (lane_tx_rst_n)",
                               ".tx_rst_n             (lane_tx_rst_n & rx1_rst_n)")
open(path, "w").write(text.replace(block.group(0), split))
PY
fi

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "no file list in design.json"
cells=""
for cell in AO22x2 BUFx4 ICGx2 INVx2; do
  cells="$cells $root/tests/unit/models/${cell}_ASAP7_75t_R.sv"
done

# ============================================================================
# Model
# ============================================================================
# Deskew's read and fill steps and its aligned flag are cut to free inputs.
# Each is one net that every lane takes, so the cut keeps the lanes' inputs
# equal while it allows any deskew behaviour. The SRAMs become free outputs.
# Every register starts at 0 in one model and at 1 in the other, as the
# bench's Verilator runs do. An arbitrary start is not covered, because the
# TX FIFO writers carry no reset and can then leave reset a few core
# cycles apart.
cat > "$work/read.ys" <<YS
read_verilog -sv -lib $work/tb/models/fakeram_32x46.sv
read_slang --top lttpr --single-unit --ignore-timing --ignore-assertions --blackboxed-module ICGx2_ASAP7_75t_R -I$work/rtl $cells $(for file in $files; do echo -n "$work/$file "; done)
hierarchy -top lttpr
proc
flatten
cutpoint t:fakeram_32x46
memory -nomap
memory_map
opt_clean
tee -q -o $work/gates.txt select -list t:ICGx2_ASAP7_75t_R
write_rtlil $work/read.il
YS
yosys -q -l "$work/read.log" "$work/read.ys" > /dev/null 2>&1 || fail "top not read, see $work/read.log"

# Each register behind a clock gate becomes an enabled register on the
# gate's input clock, enabled by the gate's enable OR its test enable, which
# is what the gate's latch passes at every rising edge of that clock. With
# the latches left in, signal correspondence merged too few of release
# 1.2's registers to reduce the property to a constant.
python3 "$root/tests/equivalence/gates_to_enables.py" --top lttpr --input "$work/read.il" \
  --output "$work/enabled.il" --report "$work/gates.tsv" > "$work/gates.log" 2>&1 \
  || { grep "^refused" "$work/gates.tsv"; fail "gates not rewritten, see $work/gates.tsv"; }
gates=$(grep -c . "$work/gates.txt")
[[ $(grep -c "^enabled" "$work/gates.tsv") == "$gates" ]] || fail "not every gate rewritten, see $work/gates.tsv"
echo "clock gates rewritten as enables: $gates"

for start_value in zero one; do
  cat > "$work/model_$start_value.ys" <<YS
read_rtlil $work/enabled.il
hierarchy -top lttpr
select -assert-none t:ICGx2_ASAP7_75t_R t:fakeram_32x46
cutpoint w:read_advance w:fill_advance w:deskew_aligned
cd lttpr
rename u_tx_start.ready_q band_ready
cd ..
expose w:band_ready
read_verilog -sv -formal $root/tests/mutants/tx_ready_check.sv
proc
hierarchy -top tx_ready_check
flatten
setundef -init -$start_value
opt_clean
prep -top tx_ready_check
scc -select; simplemap; select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
formalff -assume
setundef -undriven -anyseq
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset $work/model_$start_value.aig
YS
  yosys -q -l "$work/model_$start_value.log" "$work/model_$start_value.ys" > /dev/null 2>&1 \
    || fail "model from $start_value failed, see $work/model_$start_value.log"
  if grep -q "has no driver\|did not match\|Ignoring module" "$work/model_$start_value.log"; then
    fail "model from $start_value is incomplete, see $work/model_$start_value.log"
  fi

# ============================================================================
# Proof
# ============================================================================
  # Induction finds the registers that stay equal, then the property is
  # checked on what is left.
  timeout 1200 yosys-abc -c "read $work/model_$start_value.aig; print_stats; &get; &scorr; &put; print_stats; dprove -v" \
    > "$work/proof_$start_value.log" 2>&1
  status=$?
  if grep -q "UNSATISFIABLE\|Property proved" "$work/proof_$start_value.log" && \
     ! grep -qi "counter-example\|asserted in frame\|SATISFIABLE.*example\|UNDECIDED" "$work/proof_$start_value.log" && [[ $status == 0 ]]; then
    echo "from all $start_value: proved"
  else
    grep -v "^$" "$work/proof_$start_value.log" | tail -n 3
    fail "from all $start_value: not proved ($variant), see $work/proof_$start_value.log"
  fi
done

echo "TX ready proof: PASS ($variant) in $((SECONDS - start)) s"
