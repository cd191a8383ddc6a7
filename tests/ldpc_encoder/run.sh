#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : LDPC encoder unit testbench
#------------------------------------------------------------------------------
# usage: [ENCODER_TB_OUT=DIR] tests/ldpc_encoder/run.sh [--long]
set -uo pipefail
export TMPDIR=/tmp
cd "${0%/*}/../.." || exit 1

here=tests/ldpc_encoder
out=${ENCODER_TB_OUT:-build/ldpc_encoder/tb}
mode=short
[ "${1:-}" = "--long" ] && mode=long
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

for tool in verilator python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "run: $tool not found"
    failed=$((failed + 1))
    finish
  fi
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log

#==============================================================================
# Lint
#==============================================================================

sources="rtl/common/ulsch_pkg.sv rtl/lane/ldpc_tables.sv rtl/lane/ldpc_rotator.sv rtl/lane/ldpc_encoder.sv"
if verilator --lint-only -Wall -Irtl/common $here/lint.vlt $sources --top-module ldpc_encoder >"$out/lint.log" 2>&1 \
   && ! grep -q "%Warning" "$out/lint.log"; then
  echo "pass  lint"
  passed=$((passed + 1))
else
  echo "FAIL  lint, see $out/lint.log"
  failed=$((failed + 1))
fi

#==============================================================================
# Build
#==============================================================================

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 -Irtl/common \
       --top-module ldpc_encoder_tb -Mdir "$out/obj" $sources $here/ldpc_encoder_tb.sv >"$out/build.log" 2>&1; then
  echo "FAIL  build, see $out/build.log"
  failed=$((failed + 1))
  finish
fi
simulator=$out/obj/Vldpc_encoder_tb

#==============================================================================
# Runs
#==============================================================================

# simulate NAME ARGS... : run once, leave the closing counts in $run_passed and $run_failed
simulate() {
  local name=$1; shift
  run_passed=0; run_failed=1
  if ! timeout 600 "$simulator" "$@" >"$out/$name.log" 2>&1; then
    echo "run: $name simulation did not end cleanly, see $out/$name.log"
  fi
  local counts
  counts=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.log" | tail -1)
  if [ -n "$counts" ]; then
    run_passed=${counts%% passed*}
    run_failed=${counts#*passed, }; run_failed=${run_failed%% failed}
  else
    echo "run: $name printed no closing counts"
  fi
}

# count NAME LOG FIELD : number in front of FIELD in the testbench summary, or -1
count() {
  local value
  value=$(grep -oE "[0-9]+ $3" "$out/$2.log" | tail -1 | cut -d' ' -f1)
  echo "${value:--1}"
}

# Encoding against the model and the parity-check matrix
seeds="1"
extra=""
[ "$mode" = long ] && seeds="1 3 4 5" && extra="--long"
for seed in $seeds; do
  if python3 $here/gen_vectors.py --seed "$seed" $extra --out "$out/vectors$seed.txt" >"$out/vectors$seed.log" 2>&1; then
    simulate encode$seed +vectors="$out/vectors$seed.txt"
    grep -E "ldpc_encoder_tb: (bg|[0-9]+ blocks|[0-9]+ invariant)" "$out/encode$seed.log"
    echo "      seed $seed: $run_passed passed, $run_failed failed"
    passed=$((passed + run_passed)); failed=$((failed + run_failed))
  else
    echo "FAIL  vectors for seed $seed, see $out/vectors$seed.log"
    failed=$((failed + 1))
  fi
done

# Four-state run of the same vectors, so that an unknown value in control shows
if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "FAIL  icarus, iverilog or vvp not found"
  failed=$((failed + 1))
elif [ ! -f "$out/vectors1.txt" ]; then
  echo "FAIL  icarus, no vectors"
  failed=$((failed + 1))
elif ! iverilog -g2012 -o "$out/icarus.vvp" -s ldpc_encoder_tb $sources $here/ldpc_encoder_tb.sv >"$out/icarus_build.log" 2>&1 \
     || [ -s "$out/icarus_build.log" ]; then
  echo "FAIL  icarus build, see $out/icarus_build.log"
  failed=$((failed + 1))
else
  run_passed=0; run_failed=1
  timeout 600 vvp -n "$out/icarus.vvp" +vectors="$out/vectors1.txt" >"$out/icarus.log" 2>&1
  counts=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/icarus.log" | tail -1)
  if [ -n "$counts" ] && [ "${counts#*passed, }" = "0 failed" ] && [ "${counts%% passed*}" -gt 0 ]; then
    echo "pass  icarus four-state run ($counts)"
    passed=$((passed + 1))
  else
    echo "FAIL  icarus four-state run, see $out/icarus.log"
    failed=$((failed + 1))
  fi
fi

# A shift moved in the reference tables must fail both checks.
if python3 $here/gen_vectors.py --seed 2 --plant --out "$out/planted.txt" >"$out/planted_vectors.log" 2>&1; then
  simulate planted +vectors="$out/planted.txt"
  mismatches=$(count planted planted "column mismatches")
  parity=$(count planted planted "parity failures")
  if [ "$run_failed" -gt 0 ] && [ "$mismatches" -gt 0 ] && [ "$parity" -gt 0 ]; then
    echo "pass  planted shift caught ($mismatches column mismatches, $parity parity failures)"
    passed=$((passed + 1))
  else
    echo "FAIL  planted shift not caught, see $out/planted.log"
    failed=$((failed + 1))
  fi
else
  echo "FAIL  planted vectors, see $out/planted_vectors.log"
  failed=$((failed + 1))
fi

# A flipped output bit must fail both checks.
if [ -f "$out/vectors1.txt" ]; then
  simulate flipped +vectors="$out/vectors1.txt" +flip
  mismatches=$(count flipped flipped "column mismatches")
  parity=$(count flipped flipped "parity failures")
  if [ "$run_failed" -gt 0 ] && [ "$mismatches" -gt 0 ] && [ "$parity" -gt 0 ]; then
    echo "pass  flipped output bit caught ($mismatches column mismatches, $parity parity failures)"
    passed=$((passed + 1))
  else
    echo "FAIL  flipped output bit not caught, see $out/flipped.log"
    failed=$((failed + 1))
  fi
else
  echo "FAIL  flipped output bit, no vectors"
  failed=$((failed + 1))
fi

# A plan that counts one column too many must fail the last-flag check.
if [ -f "$out/vectors1.txt" ]; then
  simulate emits +vectors="$out/vectors1.txt" +emits_off
  last=$(count emits emits "last-flag failures")
  if [ "$run_failed" -gt 0 ] && [ "$last" -gt 0 ]; then
    echo "pass  plan count off by one caught ($last last-flag failures)"
    passed=$((passed + 1))
  else
    echo "FAIL  plan count off by one not caught, see $out/emits.log"
    failed=$((failed + 1))
  fi
else
  echo "FAIL  plan count off by one, no vectors"
  failed=$((failed + 1))
fi

finish
