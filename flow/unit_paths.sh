#!/usr/bin/env bash
#------------------------------------------------------------------------------
# unit_paths.sh : input-to-output paths of the datapath units
#------------------------------------------------------------------------------
# usage: flow/unit_paths.sh [UNIT...]
# UNIT_SOURCES replaces the files of flow/files.f (the planted cases), and
# UNIT_BUILD the output folder.
set -euo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/.."

units=${*:-scheduler lane shared_placement framer}
out=${UNIT_BUILD:-build/unit_paths}
allow=constraints/unit_paths.txt
mkdir -p "$out"

files=${UNIT_SOURCES:-$(grep -v -E '^\s*(#|$)' flow/files.f | tr '\n' ' ')}
for file in $files $allow; do
  [ -f "$file" ] || { echo "unit_paths.sh: $file is missing" >&2; exit 1; }
done
command -v yosys >/dev/null || { echo "unit_paths.sh: no yosys on PATH" >&2; exit 1; }

# Elaboration to generic gates, one unit per job. Memories stay whole, so
# their read ports can be told apart as clocked or asynchronous.
declare -A jobs
for unit in $units; do
  rm -f "$out/$unit.json"
  parameters=""
  [ "$unit" = framer ] && parameters="-G OUTPUT_LATENCY=3"
  yosys -q -l "$out/$unit.log" -p "
    read_slang -I rtl/common $files --top $unit $parameters;
    hierarchy -top $unit;
    proc;
    flatten;
    opt_clean;
    memory -nomap;
    techmap;
    opt -fast;
    opt_clean;
    write_json $out/$unit.json" >/dev/null &
  jobs[$unit]=$!
done

status=0
for unit in $units; do
  wait "${jobs[$unit]}" || { echo "unit_paths.sh: yosys failed on $unit, see $out/$unit.log" >&2; status=1; }
done
[ "$status" -eq 0 ] || exit 1

passed=0; failed=0
for unit in $units; do
  if python3 tools/check_unit_paths.py "$out/$unit.json" --module "$unit" --clock clk --reset rst \
       --allow-file "$allow" --trace; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "unit_paths: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
