#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : framer testbench, every case against the output-link model
#------------------------------------------------------------------------------
# usage: tests/framer/run.sh [--long]
set -uo pipefail
cd "$(dirname "$0")/../.."

seeds=(1 2)
symbols=60
if [ "${1:-}" = "--long" ]; then seeds=(1 2 3 4 5 6 7 8); symbols=400; fi

out=${UNIT_BUILD:-build/top}/framer
rm -rf "$out"
mkdir -p "$out"

passed=0; failed=0
if verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl/common rtl/common/ulsch_pkg.sv rtl/framer/framer.sv \
     >"$out/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  grep -E "^%(Error|Warning)" "$out/lint.log" | head -20
  echo "FAIL lint of rtl/framer/framer.sv"
  failed=$((failed + 1))
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl/common --top-module tb_framer \
  -Mdir "$out/tb" -o tb_framer rtl/common/ulsch_pkg.sv rtl/framer/framer.sv tests/framer/tb_framer.sv \
  >"$out/build.log" 2>&1 || { grep -E "%Error" "$out/build.log" | head -20; echo "$passed passed, $((failed + 1)) failed"; exit 1; }

for case in normal stall enable cut lead long short; do
  for seed in "${seeds[@]}"; do
    run="$out/$case-$seed"
    if python3 tests/framer/framer_cases.py "$case" "$run" --seed "$seed" --symbols "$symbols" >"$out/$case-$seed.log" 2>&1 \
       && timeout 300 "$out/tb/tb_framer" $(cat "$run/plusargs.txt") >>"$out/$case-$seed.log" 2>&1; then
      python3 tests/framer/check_beats.py "$run" | tee -a "$out/$case-$seed.log" | grep -v "^$case: "
    else
      echo "FAIL $case seed $seed: generator or simulation failed, see $out/$case-$seed.log"
    fi
    line=$(grep -E "^$case: [0-9]+ passed, [0-9]+ failed$" "$out/$case-$seed.log" | tail -1)
    if [ -z "$line" ]; then failed=$((failed + 1)); continue; fi
    read -r _ p _ f _ <<<"$line"
    passed=$((passed + p)); failed=$((failed + f))
    echo "$line (seed $seed)"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
