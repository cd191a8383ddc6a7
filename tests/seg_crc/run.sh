#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : segmentation and CRC testbench, short run or --long
#------------------------------------------------------------------------------
set -uo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/../.."

out=${TB_BUILD:-build/lane}/seg_crc
mkdir -p "$out"
fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

long=""
[ "${1:-}" = "--long" ] && long="--long"

sources="rtl/common/ulsch_pkg.sv rtl/lane/lane_crc.sv rtl/lane/seg_crc.sv"

verilator --lint-only -Wall -Irtl/common tests/lane/lint.vlt $sources --top-module seg_crc \
  >"$out/lint.log" 2>&1 || { cat "$out/lint.log"; fail "lint failed"; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -O2 \
  --top-module seg_crc_tb -Mdir "$out/obj" -o seg_crc_tb \
  $sources tests/seg_crc/seg_crc_tb.sv >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; fail "build failed"; }

# Model vectors
python3 tests/seg_crc/gen_vectors.py --seed 1 $long --out "$out/vectors.txt" \
  || fail "vector generation failed"
"$out/obj/seg_crc_tb" +vectors="$out/vectors.txt" >"$out/sim.log" 2>&1
status=$?
grep -E "FAIL" "$out/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$summary" ] || fail "no result line in $out/sim.log"
passed=${summary%% passed*}
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
[ "$status" -eq 0 ] || [ "$failed" -ne 0 ] || failed=1

# The same vectors with six planted faults must fail exactly six checks.
python3 tests/seg_crc/gen_vectors.py --seed 1 --plant --out "$out/planted.txt" \
  || fail "planted vector generation failed"
"$out/obj/seg_crc_tb" +vectors="$out/planted.txt" >"$out/planted.log" 2>&1
if grep -Eq '^[0-9]+ passed, 6 failed$' "$out/planted.log"; then
  echo "planted faults caught: 6 of 6"
  passed=$((passed + 1))
else
  echo "planted faults not caught as expected:"
  grep -E "FAIL|passed" "$out/planted.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
