#!/usr/bin/env bash
#------------------------------------------------------------------------------
# pnr.sh : whole-chip place and route, bitstream and run summary
#------------------------------------------------------------------------------
# usage: [ROUTER=router2] flow/pnr.sh SEED
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:?usage: flow/pnr.sh SEED}
out=build/pnr/seed$seed${ROUTER:+_$ROUTER}
mkdir -p "$out"
rm -f "$out"/{report.json,pnr.log,placed.svg,placed.png,routed.json,ulsch_top.config,summary.rst,crossings.txt}

#==============================================================================
# Place and route
#==============================================================================

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/synth/ulsch_top.json \
  --lpf constraints/ulsch_top.lpf \
  --placer static --seed "$seed" ${ROUTER:+--router $ROUTER} \
  --report "$out/report.json" \
  --write "$out/routed.json" --textcfg "$out/ulsch_top.config" \
  --log "$out/pnr.log" >/dev/null 2>&1 && status=0 || status=$?

# A clock below its target or a hold violation still leaves a routed design,
# which is kept.
# Any other error ends the run with the utilization summary alone.
if grep -E "^ERROR" "$out/pnr.log" | grep -v -q -E "Max frequency for clock|Hold/min time violation" || [ ! -f "$out/routed.json" ]; then
  echo "pnr.sh: nextpnr failed, see $out/pnr.log" >&2
  grep -E "^ERROR" "$out/pnr.log" >&2 || true
  python3 flow/pnr_summary.py "$out" >"$out/summary.rst" || true
  cat "$out/summary.rst"
  exit 1
fi

#==============================================================================
# Bitstream
#==============================================================================

ecppack --compress "$out/ulsch_top.config" "$out/ulsch_top.bit"

#==============================================================================
# Picture and summary
#==============================================================================

tools/placement_map.py "$out/routed.json" "$out/placed.svg"
rsvg-convert --width 800 --keep-aspect-ratio --background-color white \
  -o "$out/placed.png" "$out/placed.svg"

python3 flow/pnr_summary.py "$out" >"$out/summary.rst" || status=1
cat "$out/summary.rst"
echo
python3 tools/check_crossings.py "$out/pnr.log" | tee "$out/crossings.txt" || status=1
exit "$status"
