#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : lane testbench, short run or --long
#------------------------------------------------------------------------------
set -uo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/../.."

out=${TB_BUILD:-build/lane}/lane
mkdir -p "$out"
fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

long=""
encoder=rtl
for argument in "$@"; do
  case "$argument" in
    --long)     long="--long" ;;
    --stand-in) encoder=model ;;
    *)          fail "unknown option $argument" ;;
  esac
done

# The lane is tested with the encoder RTL, or with the behavioural model of
# the encoder when asked for.
if [ "$encoder" = rtl ]; then
  encoder_sources="rtl/lane/ldpc_tables.sv rtl/lane/ldpc_rotator.sv rtl/lane/ldpc_encoder.sv"
else
  encoder_sources="tests/lane/ldpc_encoder_model.sv"
fi
for source in $encoder_sources; do
  [ -f "$source" ] || fail "missing $source"
done

lane_sources="rtl/common/ulsch_pkg.sv rtl/lane/lane_crc.sv rtl/lane/seg_crc.sv
  rtl/lane/rm_ram.sv rtl/lane/rm_divider.sv rtl/lane/rm_setup.sv rtl/lane/rate_matcher.sv
  rtl/lane/rm_window.sv
  rtl/lane/lane.sv"

if [ "$encoder" = rtl ]; then
  verilator --lint-only -Wall -Irtl/common tests/lane/lint.vlt $lane_sources $encoder_sources \
    --top-module lane >"$out/lint.log" 2>&1 || { cat "$out/lint.log"; fail "lint failed"; }
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -O2 \
  --top-module lane_tb -Mdir "$out/obj_$encoder" -o lane_tb \
  $lane_sources $encoder_sources tests/lane/lane_tb.sv >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; fail "build failed"; }

# Model vectors
python3 tests/lane/gen_vectors.py --seed 1 $long --out "$out/vectors.txt" \
  || fail "vector generation failed"
"$out/obj_$encoder/lane_tb" +vectors="$out/vectors.txt" >"$out/sim.log" 2>&1
status=$?
grep -E "FAIL|scenario" "$out/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$summary" ] || fail "no result line in $out/sim.log"
passed=${summary%% passed*}
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
[ "$status" -eq 0 ] || [ "$failed" -ne 0 ] || failed=1

# The same vectors with four planted faults must fail exactly four checks.
python3 tests/lane/gen_vectors.py --seed 1 --plant --out "$out/planted.txt" \
  || fail "planted vector generation failed"
"$out/obj_$encoder/lane_tb" +vectors="$out/planted.txt" >"$out/planted.log" 2>&1
if grep -Eq '^[0-9]+ passed, 4 failed$' "$out/planted.log"; then
  echo "planted faults caught: 4 of 4"
  passed=$((passed + 1))
else
  echo "planted faults not caught as expected:"
  grep -E "FAIL|passed" "$out/planted.log"
  failed=$((failed + 1))
fi

# Readout windows worked out for 64-bit blocks leave columns unwritten that
# the rate matcher reads, which the column check must report.
"$out/obj_$encoder/lane_tb" +vectors="$out/planted.txt" +short_window >"$out/short_window.log" 2>&1
if grep -q "read from columns not written" "$out/short_window.log"; then
  echo "short readout windows caught"
  passed=$((passed + 1))
else
  echo "FAIL short readout windows not caught, see $out/short_window.log"
  failed=$((failed + 1))
fi

# Four-state run under Icarus: no unknown control output after reset, and a
# planted unknown output is caught.
if [ "$encoder" = rtl ]; then
  if iverilog -g2012 -o "$out/reset_tb" -Irtl/common $lane_sources $encoder_sources \
       tests/lane/lane_reset_tb.sv -s lane_reset_tb >"$out/icarus.log" 2>&1; then
    vvp -n "$out/reset_tb" >"$out/reset.log" 2>&1
    vvp -n "$out/reset_tb" +plant >"$out/reset_planted.log" 2>&1
    if grep -Eq '^1 passed, 0 failed$' "$out/reset.log"; then
      passed=$((passed + 1))
    else
      echo "FAIL four-state run after reset"; cat "$out/reset.log"; failed=$((failed + 1))
    fi
    if grep -Eq '^0 passed, 1 failed$' "$out/reset_planted.log"; then
      passed=$((passed + 1))
    else
      echo "FAIL planted unknown output not caught"; failed=$((failed + 1))
    fi
  else
    echo "FAIL Icarus build of the lane, see $out/icarus.log"
    grep -v "sorry: constant selects" "$out/icarus.log" | tail -3
    failed=$((failed + 2))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
