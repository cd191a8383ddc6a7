#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : clock, reset and I/O cell testbench of the top level
#------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/top/top_io
rm -rf "$out"
mkdir -p "$out"
models=(tests/sim_models/{EHXPLLL,DCCA,ECLKSYNCB,ECLKBRIDGECS,CLKDIVF,ODDRX1F,IDDRX1F,ODDRX2F,BB,OFS1P3DX,OFS1P3BX,IFS1P3DX}.v)
rtl=(rtl/common/ulsch_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
     rtl/top/gear_start.sv rtl/top/clock_reset.sv rtl/top/olink_tx.sv rtl/top/rgmii_io.sv rtl/top/sdram_io.sv)
passed=0; failed=0

# Lint of every top-level file, with black boxes for the device cells
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
for top in gear_start clock_reset olink_tx rgmii_io sdram_io; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl/common --top-module "$top" "$cells" flow/ecp5_cells.v \
    "${rtl[@]}" >"$out/lint_$top.log" 2>&1
  if grep -E "^%(Warning|Error)" "$out/lint_$top.log" | grep -v -E "cells_bb.v|ecp5_cells.v|Exiting due to" \
       | grep -q .; then
    grep -E "^%(Warning|Error)" "$out/lint_$top.log" | grep -v -E "cells_bb.v|ecp5_cells.v" | head -10
    echo "FAIL lint of $top"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl/common \
  --top-module tb_top_io -Mdir "$out/tb" -o tb_top_io "${models[@]}" "${rtl[@]}" tests/top_io/tb_top_io.sv \
  >"$out/build.log" 2>&1 || { grep -E "%Error" "$out/build.log" | head; echo "$passed passed, $((failed + 1)) failed"; exit 1; }

iverilog -g2012 -o "$out/tb_top_io.vvp" -s tb_top_io "${models[@]}" "${rtl[@]}" tests/top_io/tb_top_io.sv \
  >"$out/icarus_build.log" 2>&1

for tool in verilator icarus; do
  if [ $tool = verilator ]; then
    timeout 600 "$out/tb/tb_top_io" +log="$out/link_$tool.log" >"$out/sim_$tool.log" 2>&1
  else
    timeout 600 vvp -n "$out/tb_top_io.vvp" +log="$out/link_$tool.log" >"$out/sim_$tool.log" 2>&1
  fi
  grep "^FAIL" "$out/sim_$tool.log" | sed "s/^/$tool: /"
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim_$tool.log" | tail -1)
  if [ -z "$line" ]; then echo "FAIL $tool: simulation gave no result, see $out/sim_$tool.log"; failed=$((failed + 1));
  else read -r p _ f _ <<<"$line"; passed=$((passed + p)); failed=$((failed + f)); echo "$tool testbench: $line"; fi

  python3 tests/top_io/check_link.py "$out/link_$tool.log" >"$out/link_check_$tool.log" 2>&1
  grep -v -E "^[0-9]+ passed" "$out/link_check_$tool.log" | sed "s/^/$tool: /"
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/link_check_$tool.log" | tail -1)
  if [ -z "$line" ]; then echo "FAIL $tool: link check gave no result"; failed=$((failed + 1));
  else read -r p _ f _ <<<"$line"; passed=$((passed + p)); failed=$((failed + f)); echo "$tool link check: $line"; fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
