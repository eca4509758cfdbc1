#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_unit_packer.sh : packer and slot store unit bench
# ---------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit/packer}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
cat > "$build/files.f" <<LIST
rtl/clock_gate.sv
rtl/slot_sram.sv
rtl/slot_store.sv
rtl/input_packer.sv
tests/unit/packer_tb.sv
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v
LIST

# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ] && grep -q '^BENCH PASS' "$2" && ! grep -qE '^(BENCH FAIL|ERROR|%Error)' "$2"; then
    passed=$((passed + 1))
    echo "pass  $3"
  else
    failed=$((failed + 1))
    echo "FAIL  $3 (see $2)"
  fi
}

for engines in 4 2; do
  for seed in 1 2; do
    log=$build/poppy_e${engines}_s$seed.log
    poppy sim -f "$build/files.f" -DFUNCTIONAL --timescale 1ns/1ps --top packer_tb \
      -G NUM_ENGINES=$engines --seed $seed > "$log" 2>&1
    record $? "$log" "poppy $engines engines seed $seed"
  done

  obj=$build/verilator_e$engines
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module packer_tb -GNUM_ENGINES=$engines \
    -Mdir "$obj" -f "$build/files.f" > "$build/verilator_e${engines}_build.log" 2>&1
  if [ $? -ne 0 ]; then
    failed=$((failed + 1))
    echo "FAIL  verilator build $engines engines (see $build/verilator_e${engines}_build.log)"
    continue
  fi
  for seed in 1 2; do
    log=$build/verilator_e${engines}_s$seed.log
    "$obj/Vpacker_tb" +verilator+seed+$seed > "$log" 2>&1
    record $? "$log" "verilator $engines engines seed $seed"
  done
done

echo "packer: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
