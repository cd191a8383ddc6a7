#!/usr/bin/env bash
#------------------------------------------------------------------------------
# synth.sh : whole-chip synthesis, module statistics and multiplier check
#------------------------------------------------------------------------------
# usage: flow/synth.sh [FILE...]
# Files after the list in flow/files.f stand in for units not yet written.
set -euo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/.."

out=build/synth
mkdir -p "$out"
rm -f "$out/ulsch_top.json" "$out/stat.txt"

files=$(grep -v -E '^\s*(#|$)' flow/files.f | tr '\n' ' ')
for file in $files "$@"; do
  [ -f "$file" ] || { echo "synth.sh: $file is missing" >&2; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# The design is flattened before mapping, so that constants and unused
# outputs cross unit boundaries (6 % fewer logic cells than per-unit mapping).
# Cell names keep their hierarchy prefix for the per-unit count.
yosys -l "$out/synth.log" -p "
  read_slang -I rtl/common $cells flow/ecp5_cells.v $files $* --top ulsch_top;
  synth_ecp5 -nowidelut -nodsp -top ulsch_top;
  tee -q -o $out/stat.txt stat;
  write_json $out/ulsch_top.json" >/dev/null

python3 tools/check_no_mult.py "$out/ulsch_top.json"
