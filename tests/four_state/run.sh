#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : four-state run of the top level in Icarus
#------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

out=build/four_state
rm -rf "$out"
mkdir -p "$out"
passed=0; failed=0
started=$(date +%s)

#==============================================================================
# Inputs
#==============================================================================

if [ ! -f flow/files.f ]; then
  echo "FAIL flow/files.f is missing"
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t rtl < <(grep -v -e '^\s*#' -e '^\s*$' flow/files.f)

defines=(-DAFTER_US=50)
for clock in osc_clk:OSC ref_clk:REF ctl_clk:CTL rgmii_rxc:RXC; do
  mhz=$(sed -n -E "s/^\s*FREQUENCY\s+PORT\s+\"${clock%:*}\"\s+([0-9.]+)\s+MHZ\s*;.*/\1/p" constraints/ulsch_top.lpf)
  if [ -z "$mhz" ]; then
    echo "FAIL no frequency for ${clock%:*} in constraints/ulsch_top.lpf"
    echo "0 passed, 1 failed"
    exit 1
  fi
  defines+=("-D${clock#*:}_MHZ=$mhz")
done

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
models=(tests/sim_models/*.v)

#==============================================================================
# Build and run of one variant
#==============================================================================

# Icarus 13 cannot compile the RTL as it is (four-state run record, Section
# 3), so the sources are elaborated by yosys read_slang with the hierarchy
# kept and only the processes lowered, and Icarus runs the written netlist.
simulate() {
  local dir=$out/$1; shift
  mkdir -p "$dir"
  yosys -q -l "$dir/yosys.log" -p "
    read_slang --keep-hierarchy -I rtl/common $cells flow/ecp5_cells.v $* --top ulsch_top;
    hierarchy -top ulsch_top;
    proc;
    simplemap t:\$bwmux;
    write_verilog -noattr $dir/ulsch_top.v" >"$dir/yosys.out" 2>&1 \
  || { echo "yosys failed, see $dir/yosys.log" >"$dir/sim.log"; return; }

  python3 tests/four_state/enable_watches.py "$dir/ulsch_top.v" ulsch_top "$dir/enables.svh" \
    >"$dir/enables.log" 2>&1 \
  || { cat "$dir/enables.log" >"$dir/sim.log"; return; }

  iverilog -g2012 -I"$dir" "${defines[@]}" -s tb_four_state -o "$dir/tb.vvp" \
    "${models[@]}" "$dir/ulsch_top.v" tests/four_state/x_watch.sv tests/four_state/tb_four_state.sv \
    >"$dir/icarus_build.log" 2>&1 \
  || { echo "Icarus build failed, see $dir/icarus_build.log" >"$dir/sim.log"; return; }

  timeout 600 vvp -n "$dir/tb.vvp" >"$dir/sim.log" 2>&1 \
  || echo "vvp ended with status $?" >>"$dir/sim.log"
}

result() {
  grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$1/sim.log" 2>/dev/null | tail -1
}

#==============================================================================
# Planted fault
#==============================================================================

# The reset value of the management clock register is removed, so phy_mdc
# must be reported unknown.
planted_source=rtl/host/mdio_master.sv
planted_copy=$out/planted/mdio_master.sv
mkdir -p "$out/planted"
sed -E "/^\s*mdc\s*<=\s*1'b0;/d" "$planted_source" >"$planted_copy"
removed=$(diff "$planted_source" "$planted_copy" | grep -c '^<')
planted_rtl=()
for file in "${rtl[@]}"; do
  if [ "$file" = "$planted_source" ]; then planted_rtl+=("$planted_copy"); else planted_rtl+=("$file"); fi
done

#==============================================================================
# Runs
#==============================================================================

simulate clean "${rtl[@]}" &
clean_job=$!
simulate planted "${planted_rtl[@]}" &
planted_job=$!
wait "$clean_job" "$planted_job"

grep -v -E "^[0-9]+ passed, [0-9]+ failed$" "$out/clean/sim.log" | grep -v -E "^\S+: \\\$finish called" \
  | sed 's/^/clean: /'
line=$(result clean)
if [ -z "$line" ]; then
  echo "FAIL clean run gave no result, see $out/clean"
  failed=$((failed + 1))
else
  read -r p _ f _ <<<"$line"
  passed=$((passed + p)); failed=$((failed + f))
  echo "clean run: $line"
fi

line=$(result planted)
if [ "$removed" -ne 1 ]; then
  echo "FAIL planted fault: $removed lines removed from $planted_source instead of one"
  failed=$((failed + 1))
elif [ -z "$line" ]; then
  echo "FAIL planted run gave no result, see $out/planted"
  failed=$((failed + 1))
elif grep -q "^FAIL phy_mdc unknown" "$out/planted/sim.log"; then
  echo "planted run: $line, $(grep '^FAIL phy_mdc' "$out/planted/sim.log" | sed 's/^FAIL //'), as expected"
  passed=$((passed + 1))
else
  echo "FAIL planted run did not report phy_mdc unknown ($line), see $out/planted/sim.log"
  failed=$((failed + 1))
fi

echo "run time $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
