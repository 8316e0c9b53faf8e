#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_mutant_proofs.sh : surviving mutants proved equal to their module
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD:-build}")/mutants

# The planted copy adds a difference to each mutant that changes what its
# module does, and every proof must then fail with a counterexample.
variant=mutant
case "${1:-}" in
  "") ;;
  --planted) variant=planted ;;
  *) echo "usage: run_mutant_proofs.sh [--planted]" >&2; exit 2 ;;
esac

work=$build/proofs_$variant
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "mutant proofs: FAIL, $*"
  exit 1
}

for tool in yosys yosys-abc patch python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ============================================================================
# Sources, with the patches applied to a copy
# ============================================================================
# Release 1.3 has release 1.2's RTL: rtl/ with eco/ and power/.
cp -r "$root/rtl" "$root/tb" "$work/" || fail "no rtl or tb"
for dir in ${PATCH_DIRS:-eco power}; do
  for patch in "$root"/$dir/*.patch; do
    [[ -e $patch ]] || fail "no patches in $dir"
    patch -s -p1 -d "$work" < "$patch" >> "$work/patch.log" 2>&1 || fail "$(basename "$patch") does not apply"
  done
done

# ============================================================================
# Mutants
# ============================================================================
# Each mutant is a module, the change that sign-off made to it, and the
# planted difference. A change is text that must occur exactly once.
#
# Top 91: the input of wait_count_q[1] inverted after the reset mux, so the
# count loads 2 in reset and outside WAIT and runs 2, 1, 0, 3 in WAIT. It
# still reaches 3 on the fourth WAIT cycle, which is the only value read.
# The planted copy loads 3 outside WAIT (2'd1 before the inversion), which
# ends WAIT three cycles early.
mutants="top91"

top91_module=deskew_control
top91_from=("      wait_count_q   <= '0;"
            "      wait_count_q   <= (state_q == WAIT) ? wait_count_q + 1'b1 : 2'd0;")
top91_to=("      wait_count_q   <= 2'b10;"
          "      wait_count_q   <= ((state_q == WAIT) ? wait_count_q + 1'b1 : 2'd0) ^ 2'b10;")
top91_planted_from="(state_q == WAIT) ? wait_count_q + 1'b1 : 2'd0) ^ 2'b10"
top91_planted_to="(state_q == WAIT) ? wait_count_q + 1'b1 : 2'd1) ^ 2'b10"

# Copy of a module under a new name, with each change made once
edit_module() {
  python3 - "$@" <<'PY'
import sys
source, target, name, new_name = sys.argv[1:5]
pairs = sys.argv[5:]
text = open(source).read()
if text.count("module " + name) != 1:
    sys.exit("module %s not found once in %s" % (name, source))
text = text.replace("module " + name, "module " + new_name)
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit("change not found once: %s" % old.strip())
    text = text.replace(old, new)
open(target, "w").write(text)
PY
}

# ============================================================================
# Proofs
# ============================================================================
# The miter takes the unchanged module and the mutant with the same inputs,
# every input free, and asserts that every output is equal in every cycle.
# Both copies start with every register at 0, and again at 1, as sign-off's
# own proof and the bench's runs do. The property checker's PDR engine must
# prove it; a counterexample, a time-out or no answer fails.
failed=""
for mutant in $mutants; do
  module_var=${mutant}_module
  module=${!module_var}
  from_var=${mutant}_from[@]
  to_var=${mutant}_to[@]
  from=("${!from_var}")
  to=("${!to_var}")
  changes=()
  for index in "${!from[@]}"; do
    changes+=("${from[$index]}" "${to[$index]}")
  done
  dir=$work/$mutant
  mkdir -p "$dir"
  file=$work/rtl/$module.sv
  edit_module "$file" "$dir/gold.sv" "$module" "${module}_gold" || fail "$mutant: no copy of $module"
  edit_module "$file" "$dir/gate.sv" "$module" "${module}_gate" "${changes[@]}" || fail "$mutant: mutant not made"
  if [[ $variant == planted ]]; then
    planted_from_var=${mutant}_planted_from
    planted_to_var=${mutant}_planted_to
    edit_module "$dir/gate.sv" "$dir/planted.sv" "${module}_gate" "${module}_gate" \
      "${!planted_from_var}" "${!planted_to_var}" || fail "$mutant: planted difference not made"
    mv "$dir/planted.sv" "$dir/gate.sv"
  fi

  for start_value in zero one; do
    cat > "$dir/miter_$start_value.ys" <<YS
read_slang --ignore-assertions -I$work/rtl $work/rtl/lttpr_pkg.sv $dir/gold.sv $dir/gate.sv --top ${module}_gold --top ${module}_gate
proc
opt_clean
miter -equiv -flatten -make_assert ${module}_gold ${module}_gate miter
hierarchy -top miter
flatten
delete t:\$scopeinfo
setundef -init -$start_value
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -zero
opt_clean
stat
write_aiger -zinit $dir/miter_$start_value.aig
YS
    yosys -q -l "$dir/miter_$start_value.log" "$dir/miter_$start_value.ys" > /dev/null 2>&1 \
      || fail "$mutant: miter from $start_value not built, see $dir/miter_$start_value.log"
    if ! grep -q '\$_DFF_P_' "$dir/miter_$start_value.log" || grep -q '\$_DFF_N_\|\$_DLATCH\|\$mem' "$dir/miter_$start_value.log"; then
      fail "$mutant: miter from $start_value is not one clock's registers, see $dir/miter_$start_value.log"
    fi

    timeout 600 yosys-abc -c "read $dir/miter_$start_value.aig; print_stats; pdr -T 300" \
      > "$dir/proof_$start_value.log" 2>&1
    status=$?
    result=$(grep -E "Property proved|was asserted in frame|Property UNDECIDED|timeout" "$dir/proof_$start_value.log" | tail -n 1)
    if [[ $status == 0 ]] && grep -q "^Property proved" <<< "$result"; then
      echo "$mutant ($module) from all $start_value: proved"
    else
      echo "$mutant ($module) from all $start_value: not proved: ${result:-no answer (exit $status)}"
      failed="$failed $mutant/$start_value"
    fi
  done
done

if [[ -n $failed ]]; then
  fail "not proved ($variant):$failed, see $work"
fi
echo "mutant proofs: PASS ($variant) in $((SECONDS - start)) s"
