#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : control-link receiver unit testbench
#------------------------------------------------------------------------------
# usage: tests/ctl_receiver/run.sh [--long]
set -uo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/../.."

here=tests/ctl_receiver
out=build/ctl/tb
mode=short
[ "${1:-}" = "--long" ] && mode=long
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

verdict() {
  if [ "$1" = pass ]; then
    echo "pass  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

for tool in verilator iverilog python3 yosys-config; do
  if ! command -v "$tool" >/dev/null; then
    verdict fail "$tool not found"
    finish
  fi
done
rm -rf "$out"
mkdir -p "$out"

rtl="rtl/common/ulsch_pkg.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv
     rtl/ctl/ctl_lane.sv rtl/ctl/ctl_align.sv rtl/ctl/ctl_framer.sv rtl/ctl/ctl_reader.sv
     rtl/ctl/ctl_ring_ram.sv rtl/ctl/ctl_core.sv rtl/ctl/ctl_receiver.sv"
models="$here/DELAYF.v tests/sim_models/IDDRX2F.v tests/sim_models/CLKDIVF.v"
testbench="rtl/common/reset_sync.sv $here/tb_ctl_receiver.sv"

#==============================================================================
# Lint and elaboration
#==============================================================================

if verilator --lint-only -Wall -Irtl/common $here/lint.vlt $rtl -v "$(yosys-config --datdir)/ecp5/cells_bb.v" \
     --top-module ctl_receiver >"$out/lint.log" 2>&1 && ! grep -q "%Warning" "$out/lint.log"; then
  verdict pass "Verilator lint"
else
  verdict fail "Verilator lint, see $out/lint.log"
fi

if iverilog -g2012 -o "$out/icarus.vvp" -s ctl_receiver -Irtl/common $rtl tests/sim_models/DELAYF.v \
     tests/sim_models/IDDRX2F.v >"$out/icarus.log" 2>&1 && ! grep -qi "error" "$out/icarus.log"; then
  verdict pass "Icarus elaboration"
else
  verdict fail "Icarus elaboration, see $out/icarus.log"
fi

#==============================================================================
# Build
#==============================================================================

if ! python3 $here/gen_messages.py --seed 1 --out "$out/messages.txt" >"$out/messages.log" 2>&1; then
  verdict fail "messages from the model, see $out/messages.log"
  finish
fi

# build DIR SOURCES... : testbench binary in DIR
build() {
  local dir=$1; shift
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 -Irtl/common \
    --top-module tb_ctl_receiver -Mdir "$dir" "$@" $models $testbench >"$dir.log" 2>&1
}

if ! build "$out/obj" $rtl; then
  verdict fail "build, see $out/obj.log"
  finish
fi

# A tap that needs a run of 32 clean checks cannot pass in a 32-word gap.
mkdir -p "$out/mutant"
sed "s/localparam int IDLE_RUN = 29;/localparam int IDLE_RUN = 32;/" rtl/ctl/ctl_lane.sv >"$out/mutant/ctl_lane.sv"
mutant_built=no
if grep -q "IDLE_RUN = 32;" "$out/mutant/ctl_lane.sv" \
   && build "$out/mutant/obj" ${rtl/rtl\/ctl\/ctl_lane.sv/$out\/mutant\/ctl_lane.sv}; then
  mutant_built=yes
else
  verdict fail "mutant build, see $out/mutant/obj.log"
fi

#==============================================================================
# Runs
#==============================================================================

# launch NAME BINARY ARGS... : start one simulation in the background
launch() {
  local name=$1 binary=$2; shift 2
  timeout 600 "$binary" "$@" +messages="$out/messages.txt" >"$out/$name.log" 2>&1 &
}

# counts NAME : closing counts of one run as "passed failed", or "0 1"
counts() {
  local line
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$1.log" 2>/dev/null | tail -1)
  if [ -z "$line" ]; then echo "0 1"; else echo "$line" | awk '{print $1, $3}'; fi
}

seeds="1 2 3"
[ "$mode" = long ] && seeds="1 2 3 4 5 6 7 8 9 10 11 12"
for seed in $seeds; do
  launch "seed$seed" "$out/obj/Vtb_ctl_receiver" +seed="$seed" +verilator+seed+"$seed"
done
launch narrow "$out/obj/Vtb_ctl_receiver" +narrow +quick

declare -A planted=(
  [centre]="lane 1 at tap [0-9]+, window centre"
  [stamp]="stamp [0-9]+, CRC word at the pins"
  [payload]="matches no message sent"
  [crc]="crc_ok 0"
  [oversize]="count 4609\) lost"
  [events]="CRC error events for"
  [narrow]="tap window: trained 1"
  [resume]="messages delivered after the retraining"
  [tap]="reports tap [0-9]+, delay holds"
  [drop]="should have been dropped"
  [last]="no last word|header before the last word"
  [room]="messages dropped for room"
  [dpreset]="trained copy kept through the datapath reset"
  [timeout]="time-out"
  [nofile]="not readable"
  [gear]="gearbox reset releases"
)
for plant in "${!planted[@]}"; do
  extra=+quick
  [ "$plant" = narrow ] && extra="+quick +narrow"
  [ "$plant" = nofile ] && extra="+quick +messages=$out/absent.txt"
  case $plant in resume|room|dpreset) extra="" ;; esac
  launch "plant_$plant" "$out/obj/Vtb_ctl_receiver" +plant="$plant" $extra
done
[ "$mutant_built" = yes ] && launch mutant "$out/mutant/obj/Vtb_ctl_receiver"
wait

for name in $(printf "seed%s " $seeds) narrow; do
  read -r run_passed run_failed <<<"$(counts "$name")"
  grep -E "^(FAIL|stamps|live:|ring full|directed:)" "$out/$name.log" | sed "s/^/      $name: /"
  echo "      $name: $run_passed passed, $run_failed failed"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

# Every planted fault must fail its own check.
for plant in "${!planted[@]}"; do
  read -r run_passed run_failed <<<"$(counts "plant_$plant")"
  if [ "$run_failed" -gt 0 ] && grep -qE "^FAIL .*${planted[$plant]}" "$out/plant_$plant.log"; then
    verdict pass "planted $plant caught"
  else
    verdict fail "planted $plant not caught, see $out/plant_$plant.log"
  fi
done

if [ "$mutant_built" = yes ]; then
  if grep -qE "^FAIL .*live messages: lane [0-9] at tap [0-9]+, window centre" "$out/mutant.log"; then
    verdict pass "32-check idle run caught splitting windows under live messages"
  else
    verdict fail "32-check idle run not caught, see $out/mutant.log"
  fi
fi

finish
