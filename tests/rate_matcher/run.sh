#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : rate-matcher testbench, short run or --long
#------------------------------------------------------------------------------
set -uo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/../.."

out=${TB_BUILD:-build/lane}/rate_matcher
mkdir -p "$out"
fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

long=""
[ "${1:-}" = "--long" ] && long="--long"

sources="rtl/lane/rm_ram.sv rtl/lane/rm_divider.sv rtl/lane/rm_setup.sv rtl/lane/rate_matcher.sv"

verilator --lint-only -Wall -Irtl/common tests/lane/lint.vlt $sources --top-module rate_matcher \
  >"$out/lint.log" 2>&1 || { cat "$out/lint.log"; fail "lint failed"; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -O2 \
  --top-module rate_matcher_tb -Mdir "$out/obj" -o rate_matcher_tb \
  $sources tests/rate_matcher/rate_matcher_tb.sv >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; fail "build failed"; }

# Model vectors
python3 tests/rate_matcher/gen_vectors.py --seed 1 $long --out "$out/vectors.txt" \
  || fail "vector generation failed"
"$out/obj/rate_matcher_tb" +vectors="$out/vectors.txt" >"$out/sim.log" 2>&1
status=$?
grep -E "FAIL|scenario" "$out/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$summary" ] || fail "no result line in $out/sim.log"
passed=${summary%% passed*}
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
[ "$status" -eq 0 ] || [ "$failed" -ne 0 ] || failed=1

# The same vectors with three planted faults must fail exactly three checks.
python3 tests/rate_matcher/gen_vectors.py --seed 1 --plant --out "$out/planted.txt" \
  || fail "planted vector generation failed"
"$out/obj/rate_matcher_tb" +vectors="$out/planted.txt" >"$out/planted.log" 2>&1
if grep -Eq '^[0-9]+ passed, 3 failed$' "$out/planted.log"; then
  echo "planted faults caught: 3 of 3"
  passed=$((passed + 1))
else
  echo "planted faults not caught as expected:"
  grep -E "FAIL|passed" "$out/planted.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
