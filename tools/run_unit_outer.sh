#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_unit_outer.sh : outer decoder and LLR store unit bench
# ---------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit/outer}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
cat > "$build/files.f" <<LIST
rtl/scppm_pkg.sv
rtl/clock_gate.sv
rtl/qpp_address.sv
rtl/outer_window.sv
rtl/outer_backward.sv
rtl/outer_decoder.sv
rtl/llr_sram.sv
rtl/llr_crossbar.sv
rtl/llr_store.sv
tests/unit/outer_tb.sv
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v
LIST

# ---------------------------------------------------------------
# Model dumps
# ---------------------------------------------------------------
# Each run takes one codeword through every iteration of its
# configuration, case:configuration:codeword:engines.
runs="a:full:0:4 a:s255:1:4 f:full:0:4 a:full_e2:0:2 f:full_e2:1:2"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ] && grep -q '^BENCH PASS' "$2" && ! grep -q '^BENCH FAIL' "$2"; then
    passed=$((passed + 1))
    echo "pass  $3"
  else
    failed=$((failed + 1))
    echo "FAIL  $3 (see $2)"
  fi
}

for run in $runs; do
  IFS=: read -r case config codeword engines <<< "$run"
  dump=$build/dump/${case}_${config}_$codeword
  python3 model/scppm_model.py --dump "$dump" --case "$case" --cfg "$config" \
    --codeword "$codeword" > "$build/dump_${case}_${config}_$codeword.log" 2>&1
  if [ $? -ne 0 ]; then
    failed=$((failed + 1))
    echo "FAIL  model dump $run (see $build/dump_${case}_${config}_$codeword.log)"
  fi
done

# ---------------------------------------------------------------
# Verilator runs
# ---------------------------------------------------------------
for engines in 4 2; do
  obj=$build/verilator_e$engines
  verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module outer_tb -GNUM_ENGINES=$engines \
    -Mdir "$obj" -f "$build/files.f" > "$build/verilator_e${engines}_build.log" 2>&1
  if [ $? -ne 0 ]; then
    failed=$((failed + 1))
    echo "FAIL  verilator build $engines engines (see $build/verilator_e${engines}_build.log)"
  fi
done

for run in $runs; do
  IFS=: read -r case config codeword engines <<< "$run"
  name=${case}_${config}_$codeword
  log=$build/verilator_$name.log
  "$build/verilator_e$engines/Vouter_tb" +dump="$build/dump/$name" > "$log" 2>&1
  record $? "$log" "verilator $engines engines case $case $config codeword $codeword"
done

# A corrupted expected value must make the bench fail.
log=$build/verilator_broken.log
"$build/verilator_e4/Vouter_tb" +dump="$build/dump/a_full_0" +iterations=2 +break=1 > "$log" 2>&1
if [ $? -ne 0 ] && grep -q '^BENCH FAIL' "$log"; then
  passed=$((passed + 1))
  echo "pass  verilator fails on a corrupted expected value"
else
  failed=$((failed + 1))
  echo "FAIL  verilator passes a corrupted expected value (see $log)"
fi

# ---------------------------------------------------------------
# Simulator runs
# ---------------------------------------------------------------
for run in a:full:0:4 a:full_e2:0:2; do
  IFS=: read -r case config codeword engines <<< "$run"
  name=${case}_${config}_$codeword
  log=$build/poppy_$name.log
  poppy sim -f "$build/files.f" -DFUNCTIONAL --timescale 1ns/1ps --top outer_tb \
    -G NUM_ENGINES=$engines --seed 1 +dump="$build/dump/$name" +iterations=3 > "$log" 2>&1
  record $? "$log" "poppy $engines engines case $case $config codeword $codeword"
done

echo "outer: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
