#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : SDRAM controller, arbiter and part model testbenches
#------------------------------------------------------------------------------
# usage: tests/sdram_ctrl/run.sh [--long]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${HOST_BUILD:-build/host2}/sdram_ctrl
rm -rf "$out"
mkdir -p "$out"
seeds=(1 2)
if [ "${1:-}" = "--long" ]; then seeds=(1 2 3 4 5 6); fi

rtl=(rtl/host/host_pkg.sv rtl/host/write_queue.sv rtl/host/sdram_ctrl.sv)
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8)
passed=0; failed=0

result() {  # log, name, expect (pass or fail)
  local line p f
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$1" | tail -1)
  if [ -z "$line" ]; then echo "FAIL $2: no result, see $1"; failed=$((failed + 1)); return; fi
  read -r p _ f _ <<<"$line"
  if [ "$3" = pass ]; then
    grep "^FAIL" "$1" | head -5
    passed=$((passed + p)); failed=$((failed + f))
    echo "$2: $line"
  elif [ "$f" -gt 0 ]; then
    passed=$((passed + 1))
    echo "$2: fails as it must ($(grep -m1 '^FAIL' "$1"))"
  else
    failed=$((failed + 1))
    echo "FAIL $2: a bad input was not caught"
  fi
}

verilator "${flags[@]}" --top-module tb_sdram_ctrl -Mdir "$out/load" "${rtl[@]}" \
  tests/sdram_ctrl/sdram_model.sv tests/sdram_ctrl/tb_sdram_ctrl.sv >"$out/load_build.log" 2>&1 \
  && verilator "${flags[@]}" --top-module tb_sdram_model -Mdir "$out/model" \
       tests/sdram_ctrl/sdram_model.sv tests/sdram_ctrl/tb_sdram_model.sv >"$out/model_build.log" 2>&1 \
  && verilator "${flags[@]}" --top-module tb_sdram_reset -Mdir "$out/reset" "${rtl[@]}" \
       tests/sdram_ctrl/sdram_model.sv tests/sdram_ctrl/tb_sdram_reset.sv >"$out/reset_build.log" 2>&1 \
  && verilator "${flags[@]}" --top-module tb_arbiter_cases -Mdir "$out/cases" "${rtl[@]}" rtl/host/buffer_table.sv \
       tests/sdram_ctrl/sdram_model.sv tests/sdram_ctrl/tb_arbiter_cases.sv >"$out/cases_build.log" 2>&1 \
  || { grep -h -E "%Error" "$out"/*_build.log | head -20; echo "$passed passed, $((failed + 1)) failed"; exit 1; }

# Full load of four lanes, the write queue and host reads
for seed in "${seeds[@]}"; do
  ( timeout 300 "$out/load/Vtb_sdram_ctrl" +seed="$seed" >"$out/load_$seed.log" 2>&1 ) &
done

# Resets in mid-traffic, then the checks of that testbench on bad inputs
for seed in "${seeds[@]}"; do
  ( timeout 300 "$out/reset/Vtb_sdram_reset" +seed="$seed" >"$out/reset_$seed.log" 2>&1 ) &
done
( timeout 300 "$out/reset/Vtb_sdram_reset" +fault=hold +sdram_quiet >"$out/reset_fault_hold.log" 2>&1 ) &
( timeout 300 "$out/reset/Vtb_sdram_reset" +sdram_corrupt_read=9000 +sdram_quiet >"$out/reset_fault_data.log" 2>&1 ) &

# Every rule of the part model broken once, and a clean sequence
rules=(none tRCD tRP tRAS tRC tWR tRFC tRRD tMRD refresh "open bank" "closed bank" turnaround "clock enable"
       mode power-up initialization restart)
for rule in "${rules[@]}"; do
  ( timeout 120 "$out/model/Vtb_sdram_model" "+rule=$rule" +sdram_quiet >"$out/rule_${rule// /_}.log" 2>&1 ) &
done

# The checks of the load testbench on bad inputs
for fault in data epoch order bound light urgent; do
  extra=()
  [ "$fault" = data ] && extra=(+sdram_corrupt_read=5000)
  ( timeout 300 "$out/load/Vtb_sdram_ctrl" +fault="$fault" +sdram_quiet "${extra[@]}" >"$out/fault_$fault.log" 2>&1 ) &
done

# Arbiter cases of the model checking
python3 tests/sdram_ctrl/arbiter_cases.py "$out/case_events" >"$out/cases.txt" 2>&1 || { cat "$out/cases.txt"; failed=$((failed + 1)); }
for name in $(cat "$out/cases.txt"); do
  ( timeout 120 "$out/cases/Vtb_arbiter_cases" +case="$out/case_events/$name.txt" >"$out/case_$name.log" 2>&1 ) &
done
wait

for seed in "${seeds[@]}"; do result "$out/load_$seed.log" "load, seed $seed" pass; done
for seed in "${seeds[@]}"; do result "$out/reset_$seed.log" "resets, seed $seed" pass; done
for fault in hold data; do result "$out/reset_fault_$fault.log" "reset bad input $fault" fail; done
for rule in "${rules[@]}"; do result "$out/rule_${rule// /_}.log" "model rule $rule" pass; done
for fault in data epoch order bound light urgent; do result "$out/fault_$fault.log" "bad input $fault" fail; done
for name in $(cat "$out/cases.txt"); do result "$out/case_$name.log" "case $name" pass; done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
