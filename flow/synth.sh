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
# Synthesis stops before the flip-flops are mapped. The synchronous resets of
# flip-flop groups of at most RESET_GROUPS (default 8, 0 for none) on one
# clock and reset net become logic (flow/reset_to_logic.py), and every
# flip-flop of the datapath without a reset then takes the asynchronous reset
# of its clock domain (flow/domain_reset.py), so that fewer small control
# sets each keep a PLC to themselves (runs/pnr/record.rst, Section 7).
yosys -l "$out/synth.log" -p "
  read_slang -I rtl/common $cells flow/ecp5_cells.v $files $* --top ulsch_top;
  synth_ecp5 -nowidelut -nodsp -top ulsch_top -run begin:map_ffs;
  select ulsch_top;
  write_json -selected $out/before_ffs.json" >/dev/null
groups=${RESET_GROUPS:-8}
if [ "$groups" -gt 0 ]; then
  python3 flow/reset_to_logic.py "$out/before_ffs.json" "$out/grouped_ffs.json" "$groups"
else
  cp "$out/before_ffs.json" "$out/grouped_ffs.json"
fi
python3 flow/domain_reset.py "$out/grouped_ffs.json" "$out/after_ffs.json" datapath.
yosys -l "$out/synth_ffs.log" -p "
  read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v;
  read_json $out/after_ffs.json;
  hierarchy -top ulsch_top;
  synth_ecp5 -nowidelut -nodsp -top ulsch_top -run map_ffs:;
  tee -q -o $out/stat.txt stat;
  write_json $out/ulsch_top.json" >/dev/null

python3 tools/check_no_mult.py "$out/ulsch_top.json"
