#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : host port lint and testbench cases
#------------------------------------------------------------------------------
# usage: tests/host_port/run.sh [--long]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${HOST_BUILD:-build/host2}/host_port
rm -rf "$out"
mkdir -p "$out"

common=(rtl/common/ulsch_pkg.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv rtl/common/pulse_sync.sv
        rtl/common/handshake_sync.sv)
host=(rtl/host/host_pkg.sv rtl/host/rgmii_rx.sv rtl/host/rgmii_tx.sv rtl/host/host_receive.sv
      rtl/host/host_transmit.sv rtl/host/mdio_master.sv rtl/host/write_queue.sv rtl/host/sdram_ctrl.sv
      rtl/host/buffer_table.sv rtl/host/grant_check.sv rtl/host/grant_manager.sv rtl/host/table_loader.sv
      rtl/host/host_registers.sv rtl/host/host_crossing.sv rtl/host/host_protocol.sv rtl/host/host_port.sv)
seeds=(1)
if [ "${1:-}" = "--long" ]; then seeds=(1 2 3); fi

passed=0; failed=0

# Lint of every host module on its own
for file in "${host[@]}"; do
  top=$(basename "$file" .sv)
  [ "$top" = host_pkg ] && continue
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl/common --top-module "$top" "${common[@]}" "${host[@]}" \
       >"$out/lint_$top.log" 2>&1; then
    passed=$((passed + 1))
  else
    grep -E "^%(Warning|Error)" "$out/lint_$top.log" | head -10
    echo "FAIL lint of $file"
    failed=$((failed + 1))
  fi
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 -Irtl/common -Itests/host_port \
  --top-module tb_host_port -Mdir "$out/obj" -o tb_host_port "${common[@]}" "${host[@]}" \
  tests/sdram_ctrl/sdram_model.sv tests/host_port/datapath_model.sv tests/host_port/tb_host_port.sv \
  >"$out/build.log" 2>&1 \
  || { grep -E "%Error" "$out/build.log" | head -20; echo "$passed passed, $((failed + 1)) failed"; exit 1; }

# Cases run side by side, each with its own log
runs=()
for seed in "${seeds[@]}"; do
  scripts="$out/scripts_$seed"
  if ! names=$(python3 tests/host_port/make_scripts.py "$scripts" --seed "$seed" 2>"$out/scripts_$seed.log"); then
    cat "$out/scripts_$seed.log"
    echo "FAIL script generation, seed $seed"
    failed=$((failed + 1))
    continue
  fi
  for name in $names; do
    ( timeout 600 "$out/obj/tb_host_port" +script="$scripts/$name.txt" +limit_us=40000 \
        >"$out/$name-$seed.log" 2>&1 ) &
    runs+=("$name-$seed")
  done
done
wait

# Cases named bad_ hold one wrong expectation and must fail.
for run in "${runs[@]}"; do
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$run.log" | tail -1)
  if [ -z "$line" ]; then
    echo "FAIL $run: no result, see $out/$run.log"
    failed=$((failed + 1))
    continue
  fi
  read -r p _ f _ <<<"$line"
  if [[ "$run" == bad_* ]]; then
    if [ "$f" -gt 0 ]; then
      passed=$((passed + 1))
      echo "$run: fails as it must ($(grep -m1 '^FAIL' "$out/$run.log"))"
    else
      failed=$((failed + 1))
      echo "FAIL $run: the wrong expectation was not caught"
    fi
    continue
  fi
  grep "^FAIL" "$out/$run.log" | head -5 | sed "s/^/$run: /"
  passed=$((passed + p)); failed=$((failed + f))
  echo "$run: $line"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
