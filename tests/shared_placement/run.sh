#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : shared placement testbench against the reference model
#------------------------------------------------------------------------------
# usage: tests/shared_placement/run.sh [--long | --worst]
set -uo pipefail
cd "$(dirname "$0")/../.."

# Each run is a seed, the generator's options and the output modes. The
# slots at the link limit run without output stalls, because a link that
# stalls half of its cycles cannot keep up with frames at the full rate.
runs=("7||steady stalls" "8||steady stalls")
if [ "${1:-}" = "--long" ]; then
  runs=()
  for seed in 7 8 9 10 11 12; do runs+=("$seed|--long|steady stalls"); done
fi
if [ "${1:-}" = "--worst" ]; then runs=("7|--worst|steady stalls" "7|--full|steady"); fi

out=${TB_BUILD:-build/place_area/shared_placement}
rm -rf "$out"
mkdir -p "$out"

sources="rtl/common/ulsch_pkg.sv rtl/place/shared_pkg.sv rtl/place/shared_ring.sv rtl/place/shared_store.sv
         rtl/place/shared_setup.sv rtl/place/shared_messages.sv rtl/place/shared_frames.sv
         rtl/place/shared_classes.sv rtl/place/shared_window.sv rtl/place/shared_fetch.sv
         rtl/place/shared_assemble.sv rtl/place/shared_scrambler.sv rtl/place/shared_placement.sv"

passed=0; failed=0
if verilator --lint-only -Wall -Irtl/common tests/shared_placement/lint.vlt $sources --top-module shared_placement \
     >"$out/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  grep -E "^%(Error|Warning)" "$out/lint.log" | head -20
  echo "FAIL lint of the shared placement"
  failed=$((failed + 1))
fi

if TMPDIR=/tmp yosys -q -l "$out/slang.log" -p "read_slang -I rtl/common $(echo $sources) --top shared_placement" \
     >/dev/null 2>&1; then
  passed=$((passed + 1))
else
  grep -iE "error" "$out/slang.log" | head -20
  echo "FAIL yosys elaboration of the shared placement"
  failed=$((failed + 1))
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl/common --top-module tb_shared_placement \
  -Mdir "$out/tb" -o tb_shared_placement -j 8 $sources tests/shared_placement/tb_shared_placement.sv \
  >"$out/build.log" 2>&1 || { grep -E "%Error" "$out/build.log" | head -20; echo "$passed passed, $((failed + 1)) failed"; exit 1; }

for run in "${runs[@]}"; do
  IFS="|" read -r seed options modes <<<"$run"
  name="$seed${options:+-${options#--}}"
  vectors="$out/vectors-$name"
  if ! python3 tests/shared_placement/gen_vectors.py --out "$vectors" --seed "$seed" $options >"$out/gen-$name.log" 2>&1; then
    tail -5 "$out/gen-$name.log"
    echo "FAIL vector generation, seed $seed${options:+ $options}"
    failed=$((failed + 1))
    continue
  fi
  for mode in $modes; do
    log="$out/$mode-$name.log"
    plus="+vectors=$vectors"
    [ "$mode" = stalls ] && plus="$plus +stalls"
    timeout 600 "$out/tb/tb_shared_placement" $plus >"$log" 2>&1
    grep -E "^(FAIL|LATE|  first)" "$log" | head -12
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ -z "$line" ]; then
      echo "FAIL $mode seed $seed${options:+ $options}: no result line, see $log"
      failed=$((failed + 1))
      continue
    fi
    read -r p _ f _ <<<"$line"
    passed=$((passed + p)); failed=$((failed + f))
    echo "$mode seed $seed${options:+ $options}: $line$(grep -E "^least margin" "$log" | sed 's/^/, /')"
    grep -E "^[0-9]+ frames with more class words" "$log" | sed 's/^/  /'
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
