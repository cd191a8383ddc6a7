#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : build and run the register file testbench
#------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

out=build/host_registers
mkdir -p "$out"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 -Irtl/common \
     --top-module tb_host_registers -Mdir "$out/obj" \
     rtl/common/ulsch_pkg.sv rtl/host/host_pkg.sv rtl/host/host_registers.sv \
     tests/host_registers/tb_host_registers.sv >"$out/build.log" 2>&1; then
  grep -m 20 -e '%Error' "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/obj/Vtb_host_registers" >"$out/run.log" 2>&1
status=$?
grep '^FAIL' "$out/run.log" | head -20
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
if [[ ! "$line" =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]]; then
  echo "no result (exit $status), see $out/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$line"
[ "$status" -eq 0 ] && [[ "$line" =~ \ 0\ failed$ ]]
