#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : scheduler testbench
#------------------------------------------------------------------------------
set -uo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/sched_area}/scheduler
mkdir -p "$out"
cd "$root"

slots=8
[ "${1:-}" = "--long" ] || [ "${2:-}" = "--long" ] && slots=40

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

python3 tests/scheduler/gen_scenario.py "$out/scenario" --slots $slots || fail "scenario generation failed"
python3 tests/scheduler/gen_scenario.py "$out/scenario_reset" --slots 5 --seed 9 --resume 0x0100 --epoch 6 \
  --after-reset || fail "scenario generation failed"
selects="tbs:19 tbs:20 tbs:31 kb:19 kb:20 kb:31"
for select in $selects; do
  python3 tests/scheduler/gen_scenario.py "$out/select_${select/:/_}" --select "${select%:*}" \
    --power "${select#*:}" --resume 0x2000 >/dev/null || fail "scenario generation failed"
done

iverilog -g2012 -o "$out/scheduler_x.vvp" -Irtl/common rtl/common/ulsch_pkg.sv rtl/sched/sched_pkg.sv \
  rtl/sched/table_store.sv rtl/sched/slot_timer.sv \
  rtl/sched/param_engine.sv rtl/sched/harq_cache.sv rtl/sched/grant_intake.sv rtl/sched/admission.sv \
  rtl/sched/class_engine.sv rtl/sched/class_expander.sv rtl/sched/frame_sequencer.sv \
  rtl/sched/record_builder.sv rtl/sched/scheduler.sv \
  tests/scheduler/tb_scheduler_x.sv -s tb_scheduler_x > "$out/icarus.log" 2>&1 || fail "icarus build failed, see $out/icarus.log"

verilator --binary --timing -Wno-fatal -j 8 --Mdir "$out/obj" --top-module tb_scheduler \
  rtl/sched/sched.vlt -Irtl/common rtl/common/ulsch_pkg.sv rtl/sched/sched_pkg.sv \
  rtl/sched/table_store.sv rtl/sched/slot_timer.sv \
  rtl/sched/param_engine.sv rtl/sched/harq_cache.sv rtl/sched/grant_intake.sv rtl/sched/admission.sv \
  rtl/sched/class_engine.sv rtl/sched/class_expander.sv rtl/sched/frame_sequencer.sv \
  rtl/sched/record_builder.sv rtl/sched/scheduler.sv \
  tests/scheduler/tb_scheduler.sv > "$out/build.log" 2>&1 || fail "verilator build failed, see $out/build.log"

# Each check category must fail once on a changed expectation.
if [ "${1:-}" = "--self-check" ] || [ "${2:-}" = "--self-check" ]; then
  caught=0; missed=0
  while read -r name file line field bit; do
    python3 tests/scheduler/corrupt.py "$out/scenario" "$out/bad_$name" "$file" "$line" "$field" "$bit" \
      || fail "could not change $file"
    "$out/obj/Vtb_scheduler" +scenario="$out/bad_$name" > "$out/bad_$name.log" 2>&1
    if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/bad_$name.log"; then
      caught=$((caught + 1)); echo "caught: $name"
    else
      missed=$((missed + 1)); echo "missed: $name"
    fi
  done <<'CHECKS'
jobs       jobs.txt     0  1 0
setups     setups.txt   0  0 0
frames     frames.txt   2  0 40
headers    frames.txt   2  1 3
classes    classes.txt  10 3 0
records    records.txt  0  0 0
CHECKS
  if vvp -n "$out/scheduler_x.vvp" +unknown_resume 2>&1 | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$'; then
    caught=$((caught + 1)); echo "caught: unknown outputs"
  else
    missed=$((missed + 1)); echo "missed: unknown outputs"
  fi
  echo "$caught passed, $missed failed"
  [ $missed -eq 0 ]
  exit
fi

"$out/obj/Vtb_scheduler" +scenario="$out/scenario" > "$out/sim.log" 2>&1
status=$?
grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -30
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$summary" ] || fail "simulation ended without a result (exit $status)"

# the same slots cut by a reset in the third slot, then a second scenario
"$out/obj/Vtb_scheduler" +scenario="$out/scenario" +after_reset="$out/scenario_reset" > "$out/sim_reset.log" 2>&1
r_status=$?
grep -E '^reset after|^jobs ' "$out/sim_reset.log"
r_summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim_reset.log" | tail -1)
[ -n "$r_summary" ] || fail "reset run ended without a result (exit $r_status)"
echo "reset run: $r_summary"

# selection thresholds of 2^19 and above
s_passed=0; s_failed=0
for select in $selects; do
  log=$out/select_${select/:/_}.log
  "$out/obj/Vtb_scheduler" +scenario="$out/select_${select/:/_}" > "$log" 2>&1
  s_summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  [ -n "$s_summary" ] || s_summary="0 passed, 1 failed"
  echo "thresholds ${select%:*} at 2^${select#*:}: $s_summary"
  read -r sp _ sf _ <<< "${s_summary//,/}"
  s_passed=$((s_passed + sp)); s_failed=$((s_failed + sf))
done

# four-state run under Icarus
vvp -n "$out/scheduler_x.vvp" > "$out/icarus_sim.log" 2>&1
x_status=$?
x_summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/icarus_sim.log" | tail -1)
[ -n "$x_summary" ] || fail "four-state run ended without a result (exit $x_status)"
echo "four-state run: $x_summary"

read -r p1 _ f1 _ <<< "${summary//,/}"
read -r p2 _ f2 _ <<< "${x_summary//,/}"
read -r p3 _ f3 _ <<< "${r_summary//,/}"
echo "$((p1 + p2 + p3 + s_passed)) passed, $((f1 + f2 + f3 + s_failed)) failed"
[ $status -eq 0 ] && [ $x_status -eq 0 ] && [ $r_status -eq 0 ] && [ $((f1 + f2 + f3 + s_failed)) -eq 0 ]
