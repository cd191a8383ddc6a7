#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run.sh : build the top-level testbench once and run system cases
#------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

usage="usage: tests/top/run.sh [--loop | --netlist FILE] [--coverage] [--trace FROM:TO] [--timeout S] CASE [CASE ...]"
variant=top
netlist=
coverage=
trace=
timeout=1800
plusargs=()
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --loop)     variant=loop ;;
    --netlist)  variant=gate; netlist=$2; shift ;;
    --coverage) coverage=1 ;;
    --trace)    trace=$2; shift ;;
    --timeout)  timeout=$2; shift ;;
    +*)         plusargs+=("$1") ;;
    -*)         echo "$usage"; exit 2 ;;
    *)          cases+=("$1") ;;
  esac
  shift
done
[ ${#cases[@]} -gt 0 ] || { echo "$usage"; exit 2; }

#==============================================================================
# Build
#==============================================================================

flags=()
if [ "$variant" = loop ]; then
  sources=(tests/sim_models/*.v tests/top/loop_top.sv)
  flags+=(+define+TB_LOOP)
elif [ "$variant" = gate ]; then
  # The synthesized netlist with the library's cell models; the device's
  # clocking and I/O-gearing cells keep the project's models.
  if [ ! -f "$netlist" ]; then
    echo "netlist $netlist is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
  # Verilator takes no tristate through the library's I/O cell, so the
  # bidirectional pads are simulated with the project's buffer model.
  mkdir -p "${TB_BUILD:-build/tb}/gate"
  gate=${TB_BUILD:-build/tb}/gate/netlist.v
  perl -0pe 's/TRELLIS_IO #\(\s*\.DIR\("BIDIR"\)\s*\)/BB/g' "$netlist" >"$gate"

  # The library declares the block RAM as an empty black box, which would
  # read as zeros, so the project's model takes its place.
  cells=$(yosys-config --datdir)/ecp5/cells_sim.v
  library=${TB_BUILD:-build/tb}/gate/cells_sim.v
  models=(tests/sim_models/{EHXPLLL,DCCA,ECLKSYNCB,ECLKBRIDGECS,CLKDIVF,ODDRX1F,ODDRX2F,IDDRX1F,IDDRX2F,DELAYF,BB,DP16KD}.v)
  if ! python3 tests/sim_models/gate_library.py "$cells" "$gate" "$library" "${models[@]}"; then
    echo "0 passed, 1 failed"
    exit 1
  fi
  sources=(rtl/common/ulsch_pkg.sv "$gate" "$library" "${models[@]}")
  flags+=(+define+NO_INCLUDES -I"$(dirname "$cells")")
else
  if [ ! -f flow/files.f ]; then
    echo "flow/files.f is missing, so the top level cannot be built"
    echo "0 passed, 1 failed"
    exit 1
  fi
  mapfile -t rtl < <(grep -v -e '^\s*#' -e '^\s*$' flow/files.f)
  sources=("${rtl[@]}" tests/sim_models/*.v)
fi
[ -n "$coverage" ] && { variant+=_coverage; flags+=(--coverage-line); }
[ -n "$trace" ] && { variant+=_trace; flags+=(--trace-fst --trace-structs); }

out=${TB_BUILD:-build/tb}/$variant
mkdir -p "$out"

verilator --cc --exe --build -j 8 --timing --timescale-override 1ps/1fs \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module tb_top -Itests/top -Irtl/common "${flags[@]}" \
  -CFLAGS "-O2 -std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
  -Mdir "$out/obj" -o tb_top_sim \
  "${sources[@]}" tests/top/tb_top.sv \
  tests/top/harness.cpp tests/top/case_files.cpp tests/top/tb_common.cpp \
  tests/top/rgmii.cpp tests/top/ctl_card.cpp tests/top/sdram.cpp tests/top/olink.cpp \
  >"$out/build.log" 2>&1
if [ ! -x "$out/obj/tb_top_sim" ] || grep -q '%Error' "$out/build.log"; then
  grep -m 20 -e '%Error' -e 'error:' "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

#==============================================================================
# Cases
#==============================================================================

passed=0
failed=0
for name in "${cases[@]}"; do
  folder=$name
  [ -d "$folder" ] || folder=tests/cases/$name
  case_name=$(basename "$folder")
  log=$out/$case_name.log
  mkdir -p "$out/$case_name"
  arguments=("$folder" --timeout "$timeout" --dump "$out/$case_name")
  [ -n "$coverage" ] && arguments+=(--coverage "$out/$case_name.dat")
  [ -n "$trace" ] && arguments+=(--trace "$out/$case_name.fst" --trace-from "${trace%%:*}" --trace-to "${trace##*:}")

  "$out/obj/tb_top_sim" "${arguments[@]}" "${plusargs[@]}" >"$log" 2>&1
  status=$?

  line=$(tail -n 1 "$log")
  if [[ ! "$line" =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]]; then
    echo "$case_name: no result (exit $status), see $log"
    failed=$((failed + 1))
    continue
  fi
  read -r case_passed _ case_failed _ <<<"$line"
  if [ "$status" -ne 0 ] && [ "$case_failed" -eq 0 ]; then case_failed=1; fi
  grep -m 20 '^FAIL' "$log" | sed "s/^/$case_name: /"
  echo "$case_name: $case_passed passed, $case_failed failed (log $log)"
  passed=$((passed + case_passed))
  failed=$((failed + case_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
