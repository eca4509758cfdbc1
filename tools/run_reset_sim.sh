#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_reset_sim.sh : four-state reset simulation, RTL or netlist
# ---------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/reset}
list=${RTL_FILES:-$root/rtl/files.f}
netlist=${RESET_NETLIST:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
faulty_flop='\u_regs/u_ahb_regs/int_enable[0]$_DFFE_PN0P_ '
mkdir -p "$build"

# RESET_NETLIST names a netlist to run in place of the RTL. --broken
# runs a copy with one register that has lost its reset, which must
# fail. In the RTL it is ready_q of input_packer.sv, and in a netlist
# int_enable[0], whose RESET_B is tied high. The ready_q flop would not
# serve there, since it is clocked through reset and loads a known 0 at
# the first edge.
broken=0
[ "${1:-}" = "--broken" ] && broken=1
cd "$root"

fail() {
  echo "FAIL  $1"
  echo "reset_sim: 0 passed, 1 failed"
  exit 1
}

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist at $netlist"
  label="netlist $netlist"
  run=$build/netlist
  sources=$netlist
else
  [ -f "$list" ] || fail "no source list at $list"
  label="RTL of $list"
  run=$build/rtl
  sources=$(grep -v -E '^\s*(#|//|$)' "$list")
fi
run=$run/$([ $broken -eq 1 ] && echo broken || echo intact)
rm -rf "$run"
mkdir -p "$run"

if [ $broken -eq 1 ] && [ -n "$netlist" ]; then
  grep -q -F "$faulty_flop" "$netlist" || fail "no flop $faulty_flop in $netlist"
  sed "/$(printf '%s' "$faulty_flop" | sed 's|[][\\/$.*^]|\\&|g')/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" \
    "$netlist" > "$run/netlist.v"
  cmp -s "$netlist" "$run/netlist.v" && fail "no RESET_B of $faulty_flop found to tie"
  sources=$run/netlist.v
  label="$label, int_enable[0] without reset"
elif [ $broken -eq 1 ]; then
  original=$(echo "$sources" | grep -E '(^|/)input_packer\.sv$') || fail "input_packer.sv is not in $list"
  sed '/^\s*ready_q\s*<=\s*1'"'"'b0;/d' "$original" > "$run/input_packer.sv"
  cmp -s "$original" "$run/input_packer.sv" && fail "no reset value of ready_q found to remove"
  sources=$(echo "$sources" | sed "s|^.*input_packer\.sv\$|$run/input_packer.sv|")
  label="$label, ready_q without reset"
fi

{
  echo "$sources"
  echo "tests/reset/reset_x_tb.sv"
  echo "tests/reset/sram_pin_check.sv"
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
  echo "pass  poppy, four states, $label"
  echo "reset_sim: 1 passed, 0 failed"
  exit 0
fi
fail "poppy, four states, $label (see $log)"
