#!/usr/bin/env bash
#------------------------------------------------------------------------------
# selftest.sh : testbench checkers against the loop-back stand-in
#------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

build=${TB_BUILD:-build/tb}
out=$build/selftest
simulator=$build/loop/obj/tb_top_sim
parallel=4
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

#==============================================================================
# Committed case against its generator
#==============================================================================

if ${PYTHON:-python3} tests/top/gen_loop_case.py --out "$out/generated" >"$out/generated.log" 2>&1 \
   && diff -r tests/cases/loop "$out/generated" >"$out/generated.diff"; then
  passed=$((passed + 1))
  echo "pass generated: tests/cases/loop is what gen_loop_case.py writes"
else
  failed=$((failed + 1))
  echo "FAIL generated: tests/cases/loop differs from what gen_loop_case.py writes, see $out/generated.diff"
fi

#==============================================================================
# Stand-in
#==============================================================================

# The simulator of an earlier build is removed first, so that a failed build
# cannot leave it in place to run the variants.
rm -f "$simulator"
TB_BUILD=$build tests/top/run.sh --loop loop >"$out/build.log" 2>&1
if [ ! -x "$simulator" ] || grep -q '^build failed' "$out/build.log"; then
  echo "FAIL build: the stand-in cannot be built, see $out/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

names=()
declare -A want_status want_kinds want_pattern

# variant NAME STATUS KINDS PATTERN [arguments]: run the stand-in in the
# background. The run must exit with STATUS, count exactly the failures in
# KINDS (kind=count in name order, empty for none) and print a line matching
# PATTERN.
variant() {
  local name=$1
  names+=("$name")
  want_status[$name]=$2
  want_kinds[$name]=$3
  want_pattern[$name]=$4
  shift 4
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n; done
  ( "$simulator" "$@" >"$out/$name.log" 2>&1; echo $? >"$out/$name.status" ) &
}

# copy NAME: a fresh copy of the loop case
copy() {
  rm -rf "$out/$1"
  cp -r tests/cases/loop "$out/$1"
  echo "$out/$1"
}

#==============================================================================
# Good case
#==============================================================================

variant good 0 '' '^17 passed, 0 failed$' tests/cases/loop

#==============================================================================
# Bad expected files and stimulus
#==============================================================================

folder=$(copy payload)
sed -i 's/^1 0 0 32 5 0002018004ed 1234/1 0 0 32 5 0002018004ed 3234/' "$folder/frames.txt"
variant payload 1 'frame=1' 'FAIL frame: slot 1 symbol 0 handset 0: payload bit 2 ' "$folder"

folder=$(copy record)
sed -i '0,/^00010101 00000001/s//00010101 00000003/' "$folder/records.txt"
variant record 1 'record=1' 'FAIL record: word 0 00010101: word 1 is 00000001, expected 00000003' "$folder"

folder=$(copy late)
sed -i 's/^1 0 0 32 5 /1 0 0 32 3 /' "$folder/frames.txt"
variant late 1 'frame=1' \
  'FAIL frame: slot 1 symbol 0 handset 0: last payload beat is beat 4 of the frame, after its D = 3; $' "$folder"

folder=$(copy extra)
sed -i '/^2 0 5 37 /d' "$folder/frames.txt"
variant extra 1 'frame=1' 'FAIL frame: extra frame slot 2 symbol 0 handset 5' "$folder"

folder=$(copy fcs)
sed -i '/^-40000 eth /s/f1$/f0/' "$folder/stimulus.txt"
variant fcs 1 'reply=1 rgmii=1' 'FAIL rgmii: .*bad FCS' "$folder"

folder=$(copy ctl_gap)
sed -i '/^30002 ctl /{p;s/^30002/30042/}' "$folder/stimulus.txt"
variant ctl_gap 1 'ctl=1 frame=2' 'FAIL ctl: .*idle words' "$folder"

folder=$(copy parse)
sed -i 's/^60010 eth /60010 eht /' "$folder/stimulus.txt"
variant parse 2 'case=1' 'FAIL case: .*unknown event kind eht' "$folder"

folder=$(copy stop_length)
sed -i 's/ rx_stop [0-9a-f]*$/ rx_stop 0/' "$folder/stimulus.txt"
variant stop_length 2 'case=1' 'FAIL case: .*stimulus.txt line [0-9]+: bad stop length' "$folder"

folder=$(copy missing)
rm "$folder/replies.txt"
variant missing 2 'case=1' 'FAIL case: .*replies.txt: cannot be opened' "$folder"

#==============================================================================
# Bad stand-in behaviour
#==============================================================================

variant sdram 1 'sdram=1' 'FAIL sdram: tRCD READ after ACTIVE' tests/cases/loop +sdram_violate
variant header 1 'frame=1 olink=1' 'FAIL olink: .*fails its CRC-8' tests/cases/loop +olink_bad_crc
variant cut 1 'frame=3 olink=2' \
  'FAIL frame: slot 2 symbol 0 handset 0: cut by the next header after 1 of 2 payload beats' \
  tests/cases/loop +olink_cut
variant rgmii_gap 1 'record=2 rgmii=4 status=2' 'FAIL rgmii: inter-frame gap of 1 bytes' \
  tests/cases/loop +rgmii_cut
variant rgmii_preamble 1 'record=2 rgmii=4 status=2' 'FAIL rgmii: .*preamble or SFD wrong' \
  tests/cases/loop +rgmii_cut
variant source 1 'reply=1' 'FAIL reply: opcode 01 sequence 0: first differing bit 95 \(byte 11 bit 0\)' \
  tests/cases/loop +reply_source
variant rx_stop 1 'reply=1' 'FAIL reply: extra frame .*88b50102000300ba' tests/cases/loop +rgmii_serve_cut
variant ctl_stop 1 'frame=1' 'FAIL frame: slot 3 symbol 1 handset 1: payload bit ' tests/cases/loop +ctl_keep_lock
variant timeout 3 'watchdog=1' 'FAIL watchdog: run exceeded 1 s' tests/cases/loop --timeout 1
variant stall 3 'watchdog=1' 'FAIL watchdog: simulated time stood still' tests/cases/loop --stall 5 +stand_in_hang

#==============================================================================
# Results
#==============================================================================

wait

for name in "${names[@]}"; do
  log=$out/$name.log
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  kinds=$(sed -n 's/^failures of kind \([a-z]*\): \([0-9]*\)$/\1=\2/p' "$log" | LC_ALL=C sort | paste -sd ' ' -)
  found=$(grep -cE "${want_pattern[$name]}" "$log")
  if [ "$status" = "${want_status[$name]}" ] && [ "$kinds" = "${want_kinds[$name]}" ] && [ "$found" -gt 0 ] \
     && tail -n 1 "$log" | grep -qE '^[0-9]+ passed, [0-9]+ failed$'; then
    passed=$((passed + 1))
    echo "pass $name: $(grep -m 1 -E "${want_pattern[$name]}" "$log" | cut -c 1-160)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status (expected ${want_status[$name]}), failures '$kinds'" \
         "(expected '${want_kinds[$name]}'), pattern found $found times, see $log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
