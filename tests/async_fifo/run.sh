#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : crossing FIFO and pulse synchronizer testbenches
#------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/async_fifo
mkdir -p "$out"
status=0
for clocks in "5.0 4.17" "4.0 5.0" "5.0 20.0"; do
  set -- $clocks
  variant=$out/w$1_r$2
  mkdir -p "$variant"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 \
    --top-module tb_async_fifo -Mdir "$variant" -GWRITE_HALF=$1 -GREAD_HALF=$2 \
    rtl/common/sync_bit.sv rtl/common/async_fifo.sv tests/async_fifo/tb_async_fifo.sv >"$variant/build.log" 2>&1 \
    || { tail -20 "$variant/build.log"; exit 1; }
  "$variant/Vtb_async_fifo" >"$variant/run.log" 2>&1 || status=1
  grep "^FAIL" "$variant/run.log" | head -5 || true
  grep -q "^[0-9]* passed, 0 failed$" "$variant/run.log" || status=1
done
for clocks in "5.0 4.17" "4.17 5.0" "20.0 5.0"; do
  set -- $clocks
  variant=$out/pulse_s$1_d$2
  mkdir -p "$variant"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
    --top-module tb_pulse_sync -Mdir "$variant" -GSOURCE_HALF=$1 -GDEST_HALF=$2 \
    rtl/common/reset_sync.sv rtl/common/pulse_sync.sv tests/async_fifo/tb_pulse_sync.sv >"$variant/build.log" 2>&1 \
    || { tail -20 "$variant/build.log"; exit 1; }
  "$variant/Vtb_pulse_sync" >"$variant/run.log" 2>&1 || status=1
  grep "^FAIL" "$variant/run.log" | head -5 || true
  grep -q "^[0-9]* passed, 0 failed$" "$variant/run.log" || status=1
done
cat "$out"/w*/run.log "$out"/pulse_*/run.log | python3 -c "
import re, sys
passed = failed = 0
for line in sys.stdin:
    m = re.match(r'^(\d+) passed, (\d+) failed$', line.strip())
    if m:
        passed += int(m.group(1)); failed += int(m.group(2))
print(f'{passed} passed, {failed} failed')
"
exit $status
