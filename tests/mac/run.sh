#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : RGMII MAC testbench
#------------------------------------------------------------------------------
# usage: tests/mac/run.sh [--long]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${HOST_BUILD:-build/host2}/mac
rm -rf "$out"
mkdir -p "$out"
seeds=(1 2)
if [ "${1:-}" = "--long" ]; then seeds=(1 2 3 4 5 6 7 8); fi

rtl=(rtl/common/sync_bit.sv rtl/common/async_fifo.sv rtl/host/host_pkg.sv rtl/host/rgmii_rx.sv
     rtl/host/rgmii_tx.sv rtl/host/host_receive.sv)
passed=0; failed=0

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 --top-module tb_mac \
  -Mdir "$out/obj" -o tb_mac "${rtl[@]}" tests/mac/tb_mac.sv >"$out/build.log" 2>&1 \
  || { grep -E "%Error" "$out/build.log" | head -20; echo "0 passed, 1 failed"; exit 1; }

for seed in "${seeds[@]}"; do
  log="$out/seed$seed.log"
  if python3 tests/mac/mac_vectors.py "$out/vectors$seed.txt" --seed "$seed" >"$log" 2>&1; then
    timeout 300 "$out/obj/tb_mac" +vectors="$out/vectors$seed.txt" >>"$log" 2>&1
  fi
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -z "$line" ]; then echo "FAIL seed $seed: no result, see $log"; failed=$((failed + 1)); continue; fi
  grep "^FAIL" "$log" | head -5
  read -r p _ f _ <<<"$line"
  passed=$((passed + p)); failed=$((failed + f))
  echo "seed $seed: $line"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
