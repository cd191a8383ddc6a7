#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : primitive model checks under Verilator and Icarus
#------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/top/sim_models
rm -rf "$out"
mkdir -p "$out"
models=(tests/sim_models/{EHXPLLL,DCCA,ECLKSYNCB,ECLKBRIDGECS,CLKDIVF,ODDRX1F,IDDRX1F,ODDRX2F,IDDRX2F,DELAYF,BB,OFS1P3DX,OFS1P3BX,IFS1P3DX}.v)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_models \
  -Mdir "$out/verilator" -o tb_models "${models[@]}" tests/sim_models/tb_models.sv \
  >"$out/verilator_build.log" 2>&1 \
  && timeout 120 "$out/verilator/tb_models" >"$out/verilator.log" 2>&1

iverilog -g2012 -o "$out/tb_models.vvp" -s tb_models "${models[@]}" tests/sim_models/tb_models.sv \
  >"$out/icarus_build.log" 2>&1 \
  && timeout 120 vvp -n "$out/tb_models.vvp" >"$out/icarus.log" 2>&1

#==============================================================================
# Block RAM model against the source of each memory style
#==============================================================================

# The styles are synthesized as the design is, and the netlist must hold
# every block RAM configuration that the design uses.
cells=$(yosys-config --datdir)/ecp5/cells_sim.v
yosys -q -l "$out/ram_shapes.log" -p "
  read_slang tests/sim_models/ram_shapes.sv --top ram_shapes;
  synth_ecp5 -nowidelut -nodsp -top ram_shapes;
  rename ram_shapes ram_shapes_gate;
  write_verilog -noattr $out/ram_shapes_gate.v" >"$out/ram_shapes.out" 2>&1 \
  || echo "FAIL synthesis of the memory styles, see $out/ram_shapes.log" >"$out/ram_shapes.out"

for shape in "DATA_WIDTH_A(32'd9)" "DATA_WIDTH_A(32'd18)" "DATA_WIDTH_A(32'd36)" 'RESETMODE("SYNC")' \
             'RESETMODE("ASYNC")' 'WRITEMODE_A("READBEFOREWRITE")'; do
  grep -qF ".$shape" "$out/ram_shapes_gate.v" 2>/dev/null \
    || echo "FAIL no block RAM with $shape among the memory styles" >>"$out/ram_shapes.out"
done
grep -qE "INITVAL_[0-9A-F]{2}\(320'h0*[1-9a-f]" "$out/ram_shapes_gate.v" 2>/dev/null \
  || echo "FAIL no block RAM with initial contents among the memory styles" >>"$out/ram_shapes.out"

ram_sources=("$out/cells_sim.v" tests/sim_models/DP16KD.v "$out/ram_shapes_gate.v"
             tests/sim_models/ram_shapes.sv tests/sim_models/tb_block_ram.sv)
if ! grep -q FAIL "$out/ram_shapes.out" \
   && python3 tests/sim_models/gate_library.py "$cells" "$out/ram_shapes_gate.v" "$out/cells_sim.v" \
        tests/sim_models/DP16KD.v >>"$out/ram_shapes.out" 2>&1; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module tb_block_ram \
    +define+NO_INCLUDES -I"$(dirname "$cells")" -Mdir "$out/block_ram" -o tb_block_ram "${ram_sources[@]}" \
    >"$out/block_ram_verilator_build.log" 2>&1 \
    && timeout 120 "$out/block_ram/tb_block_ram" >"$out/block_ram_verilator.log" 2>&1

  iverilog -g2012 -DNO_INCLUDES -I"$(dirname "$cells")" -s tb_block_ram -o "$out/tb_block_ram.vvp" \
    "${ram_sources[@]}" >"$out/block_ram_icarus_build.log" 2>&1 \
    && timeout 120 vvp -n "$out/tb_block_ram.vvp" >"$out/block_ram_icarus.log" 2>&1
else
  grep FAIL "$out/ram_shapes.out"
fi

#==============================================================================
# Results
#==============================================================================

passed=0; failed=0
for tool in verilator icarus block_ram_verilator block_ram_icarus; do
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$tool.log" 2>/dev/null | tail -1)
  if [ -z "$line" ]; then
    echo "$tool: no result, see $out/${tool}_build.log and $out/$tool.log"
    failed=$((failed + 1))
    continue
  fi
  grep "^FAIL" "$out/$tool.log" | sed "s/^/$tool: /"
  echo "$tool: $line"
  read -r p _ f _ <<<"$line"
  passed=$((passed + p)); failed=$((failed + f))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
