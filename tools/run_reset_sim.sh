#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_reset_sim.sh : four-state reset simulation of the RTL
# ---------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/reset}
list=${RTL_FILES:-$root/rtl/files.f}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# --broken runs a copy of input_packer.sv whose slot_ready register has
# lost its reset value, which must fail.
broken=0
[ "${1:-}" = "--broken" ] && broken=1
cd "$root"

fail() {
  echo "FAIL  $1"
  echo "reset_sim: 0 passed, 1 failed"
  exit 1
}

[ -f "$list" ] || fail "no source list at $list"

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
run=$build/intact
sources=$(grep -v -E '^\s*(#|//|$)' "$list")
if [ $broken -eq 1 ]; then
  run=$build/broken
  mkdir -p "$run"
  original=$(echo "$sources" | grep -E '(^|/)input_packer\.sv$') || fail "input_packer.sv is not in $list"
  sed '/^\s*ready_q\s*<=\s*1'"'"'b0;/d' "$original" > "$run/input_packer.sv"
  cmp -s "$original" "$run/input_packer.sv" && fail "no reset value of ready_q found to remove"
  sources=$(echo "$sources" | sed "s|^.*input_packer\.sv\$|$run/input_packer.sv|")
fi
mkdir -p "$run"

{
  echo "$sources"
  echo "tests/reset/reset_x_tb.sv"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
} > "$run/files.f"

# ---------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------
# Four states throughout: registers without a reset start unknown.
log=$run/poppy.log
poppy sim -f "$run/files.f" --timescale 1ns/1ps --top reset_x_tb --seed 1 > "$log" 2>&1
status=$?
grep -E ' ns: |^RESET' "$log"
if [ $status -eq 0 ] && grep -q '^RESET PASS' "$log"; then
  echo "pass  poppy, four states"
  echo "reset_sim: 1 passed, 0 failed"
  exit 0
fi
fail "poppy, four states (see $log)"
