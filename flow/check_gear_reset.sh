#!/usr/bin/env bash
#------------------------------------------------------------------------------
# check_gear_reset.sh : control-link gearbox resets on the elaborated top
#------------------------------------------------------------------------------
set -euo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/.."

out=build/gear_reset
mkdir -p "$out"
rm -f "$out/ulsch_top.json"

files=$(grep -v -E '^\s*(#|$)' flow/files.f | tr '\n' ' ')
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# Flattening and wire cleaning merge every alias of a net, so two ports on
# one net carry the same bit number in the JSON netlist.
yosys -q -l "$out/elaborate.log" -p "
  read_slang -I rtl/common $cells flow/ecp5_cells.v $files --top ulsch_top;
  hierarchy -top ulsch_top;
  proc;
  flatten;
  opt_clean;
  write_json $out/ulsch_top.json"

python3 tools/check_gear_reset.py "$out/ulsch_top.json"
