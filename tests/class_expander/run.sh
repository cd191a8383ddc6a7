#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : class-expander testbench
#------------------------------------------------------------------------------
set -uo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/sched_area}/class_expander
mkdir -p "$out"
cd "$root"

slots=6
[ "${1:-}" = "--long" ] || [ "${2:-}" = "--long" ] && slots=60

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

python3 tests/class_expander/gen_vectors.py "$out/vectors" --slots $slots || fail "vector generation failed"

verilator --binary --timing -Wno-fatal -j 8 --Mdir "$out/obj" --top-module tb_class_expander \
  rtl/sched/sched.vlt -Irtl/common rtl/common/ulsch_pkg.sv rtl/sched/sched_pkg.sv \
  rtl/sched/class_engine.sv rtl/sched/class_expander.sv \
  tests/class_expander/tb_class_expander.sv > "$out/build.log" 2>&1 || fail "verilator build failed, see $out/build.log"

# Each check category must fail once on a changed expectation.
if [ "${1:-}" = "--self-check" ] || [ "${2:-}" = "--self-check" ]; then
  caught=0; missed=0
  while read -r name file line field bit; do
    python3 tests/scheduler/corrupt.py "$out/vectors" "$out/bad_$name" "$file" "$line" "$field" "$bit" \
      || fail "could not change $file"
    "$out/obj/Vtb_class_expander" +vectors="$out/bad_$name" > "$out/bad_$name.log" 2>&1
    if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/bad_$name.log"; then
      caught=$((caught + 1)); echo "caught: $name"
    else
      missed=$((missed + 1)); echo "missed: $name"
    fi
  done <<'CHECKS'
classes    slots.txt    2  0 0
reserved   slots.txt    2  0 16
CHECKS
  while read -r name plusarg; do
    "$out/obj/Vtb_class_expander" +vectors="$out/vectors" "$plusarg" > "$out/bad_$name.log" 2>&1
    if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/bad_$name.log"; then
      caught=$((caught + 1)); echo "caught: $name"
    else
      missed=$((missed + 1)); echo "missed: $name"
    fi
  done <<'TIMING'
early      +merge_shift=8
late       +merge_shift=-8
rate       +rate_slack=0
TIMING
  echo "$caught passed, $missed failed"
  [ $missed -eq 0 ]
  exit
fi

"$out/obj/Vtb_class_expander" +vectors="$out/vectors" > "$out/sim.log" 2>&1
status=$?
grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -25
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$summary" ] || fail "simulation ended without a result (exit $status)"
echo "$summary"
[ $status -eq 0 ] && [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]
