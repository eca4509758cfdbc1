#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_unit_inner.sh : inner engine unit bench against the model
# ---------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit/inner_engine}
cases=$root/tests/cases
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
cat > "$build/files.f" <<LIST
rtl/scppm_pkg.sv
rtl/clock_gate.sv
rtl/inner_branch.sv
rtl/inner_recursion.sv
rtl/inner_llr_lane.sv
rtl/inner_lane_queue.sv
rtl/inner_schedule.sv
rtl/inner_ports.sv
rtl/inner_engine.sv
tests/unit/inner_engine_tb.sv
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
LIST

# ---------------------------------------------------------------
# Runs: case, codeword, configuration, engines, scale
# ---------------------------------------------------------------
# A scale of "case" takes the case's SCALE from its scale file.
runs="
a 0 full     4 case
a 1 full_e2  2 case
a 2 s255     4 255
a 0 s0       4 0
f 0 full     4 case
f 1 full_e2  2 case
"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ] && tail -n 8 "$2" | grep -q '^BENCH PASS'; then
    passed=$((passed + 1))
    echo "pass  $3"
  else
    failed=$((failed + 1))
    echo "FAIL  $3 (see $2)"
  fi
}

case_scale() {
  grep -v '^//' "$cases/$1.scale.hex" | head -n 1
}

# ---------------------------------------------------------------
# Model dumps
# ---------------------------------------------------------------
echo "$runs" | while read -r name word config engines scale; do
  [ -n "$name" ] || continue
  dump=$build/dump_${name}${word}_$config
  python3 model/scppm_model.py --dump "$dump" --case "$name" --codeword "$word" --cfg "$config" \
    > "$dump.log" 2>&1 || echo "model dump failed: $dump.log"
done

# ---------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------
for engines in 4 2; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    -j 4 --top-module inner_engine_tb -GNUM_ENGINES=$engines -Mdir "$build/verilator_e$engines" \
    -f "$build/files.f" > "$build/verilator_e${engines}_build.log" 2>&1
  if [ $? -ne 0 ]; then
    failed=$((failed + 1))
    echo "FAIL  verilator build, $engines engines (see $build/verilator_e${engines}_build.log)"
  fi
done

run_verilator() {
  local dump=$1 engines=$2 value=$3 log=$4 label=$5 binary
  binary=$build/verilator_e$engines/Vinner_engine_tb
  if [ -x "$binary" ]; then
    "$binary" +dump="$dump" +slots="$cases/$name.slots.hex" +codeword="$word" +scale="$value" \
      +iterations=10 > "$log" 2>&1
    record $? "$log" "$label"
  else
    failed=$((failed + 1))
    echo "FAIL  $label (no build)"
  fi
}

while read -r name word config engines scale; do
  [ -n "$name" ] || continue
  [ "$scale" = case ] && scale=$((16#$(case_scale "$name")))
  dump=$build/dump_${name}${word}_$config
  run_verilator "$dump" "$engines" "$scale" "$build/verilator_${name}${word}_$config.log" \
    "verilator case $name codeword $word $config, $engines engines"
done <<< "$runs"

# ---------------------------------------------------------------
# Poppy
# ---------------------------------------------------------------
seed=1
while read -r name word config engines scale; do
  [ -n "$name" ] || continue
  [ "$scale" = case ] && scale=$((16#$(case_scale "$name")))
  dump=$build/dump_${name}${word}_$config
  log=$build/poppy_${name}${word}_$config.log
  poppy sim -f "$build/files.f" --timescale 1ns/1ps --top inner_engine_tb -GNUM_ENGINES=$engines \
    --seed $seed +dump="$dump" +slots="$cases/$name.slots.hex" +codeword="$word" +scale="$scale" \
    +iterations=10 > "$log" 2>&1
  record $? "$log" "poppy case $name codeword $word $config, $engines engines"
  seed=$((seed + 1))
done <<< "$runs"

# ---------------------------------------------------------------
# Bench check on a wrong dump
# ---------------------------------------------------------------
# One extrinsic value of iteration 3 is changed, and the bench must fail.
broken=$build/dump_broken
rm -rf "$broken"
cp -r "$build/dump_a0_full" "$broken"
python3 - "$broken/it03_inner_after.llr.hex" <<'EDIT'
import sys
lines = open(sys.argv[1]).read().split()
lines[999] = format((int(lines[999], 16) + 1) % 128, "02x")
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EDIT
log=$build/verilator_broken.log
"$build/verilator_e4/Vinner_engine_tb" +dump="$broken" +slots="$cases/a.slots.hex" +codeword=0 \
  +scale=$((16#$(case_scale a))) +iterations=10 > "$log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^BENCH FAIL' "$log" && grep -q 'iteration 3: 1 mismatches' "$log"; then
  passed=$((passed + 1))
  echo "pass  wrong dump is reported"
else
  failed=$((failed + 1))
  echo "FAIL  wrong dump is not reported (see $log)"
fi

echo "inner_engine: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
