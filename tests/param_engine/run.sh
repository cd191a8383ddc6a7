#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : parameter-engine testbench
#------------------------------------------------------------------------------
set -uo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/sched_area}/param_engine
mkdir -p "$out"
cd "$root"

count=400
[ "${1:-}" = "--long" ] || [ "${2:-}" = "--long" ] && count=4000

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

python3 rtl/sched/param_program.py --check || fail "microprogram check failed"
python3 tests/param_engine/gen_vectors.py "$out/vectors" --count $count || fail "vector generation failed"

verilator --binary --timing -Wno-fatal -j 8 --Mdir "$out/obj" --top-module tb_param_engine \
  rtl/sched/sched.vlt -Irtl/common rtl/common/ulsch_pkg.sv rtl/sched/sched_pkg.sv \
  rtl/sched/param_engine.sv rtl/sched/table_store.sv \
  tests/param_engine/tb_param_engine.sv > "$out/build.log" 2>&1 || fail "verilator build failed, see $out/build.log"

# Each check category must fail once on a changed expectation.
if [ "${1:-}" = "--self-check" ] || [ "${2:-}" = "--self-check" ]; then
  caught=0; missed=0
  while read -r name file line field bit; do
    python3 tests/scheduler/corrupt.py "$out/vectors" "$out/bad_$name" "$file" "$line" "$field" "$bit" \
      || fail "could not change $file"
    "$out/obj/Vtb_param_engine" +vectors="$out/bad_$name" > "$out/bad_$name.log" 2>&1
    if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/bad_$name.log"; then
      caught=$((caught + 1)); echo "caught: $name"
    else
      missed=$((missed + 1)); echo "missed: $name"
    fi
  done <<'CHECKS'
reason     vectors.txt  0  1 0
lifting    vectors.txt  0  7 0
entries    vectors.txt  1  0 0
CHECKS
  echo "$caught passed, $missed failed"
  [ $missed -eq 0 ]
  exit
fi

"$out/obj/Vtb_param_engine" +vectors="$out/vectors" > "$out/sim.log" 2>&1
status=$?
grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -25
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$summary" ] || fail "simulation ended without a result (exit $status)"
echo "$summary"
[ $status -eq 0 ] && [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]
