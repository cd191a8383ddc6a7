#!/usr/bin/env bash
#------------------------------------------------------------------------------
# coverage.sh : line coverage of rtl/ from the coverage runs
#------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

folder=${1:-build/tb/top_coverage}
shopt -s nullglob
runs=()
for run in "$folder"/*.dat; do
  [ "$(basename "$run")" = merged.dat ] || runs+=("$run")
done
if [ ${#runs[@]} -eq 0 ]; then
  echo "no coverage files in $folder, run tests/top/run.sh --coverage first"
  exit 1
fi

verilator_coverage --write "$folder/merged.dat" "${runs[@]}" >/dev/null || exit 1
verilator_coverage --write-info "$folder/merged.info" "$folder/merged.dat" >/dev/null || exit 1

awk -v runs="${#runs[@]}" '
  /^SF:/ { file = substr($0, 4); keep = file ~ /^rtl\// }
  keep && /^DA:/ {
    split(substr($0, 4), field, ",")
    key = file ":" field[1]
    if (!(key in hits)) { lines[file]++; total++ }
    if (field[2] > 0 && !(key in hits && hits[key] > 0)) { covered[file]++; hit++ }
    hits[key] += field[2]
  }
  END {
    for (name in lines) printf "%6.1f %%  %5d of %5d  %s\n", 100 * covered[name] / lines[name], covered[name], lines[name], name | "sort -k6"
    close("sort -k6")
    if (total == 0) { print "no rtl/ lines in the coverage files"; exit 1 }
    printf "rtl line coverage over %d runs: %d of %d lines, %.1f %%\n", runs, hit, total, 100 * hit / total
    if (100 * hit / total < 90) { print "below the 90 % line coverage of the sign-off"; exit 1 }
  }' "$folder/merged.info"
