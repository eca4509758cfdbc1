#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_unit_reg.sh : register interface unit bench, both simulators
# ---------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit/reg_interface}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
cat > "$build/files.f" <<LIST
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/handshake_sender.sv
rtl/handshake_receiver.sv
rtl/core_counters.sv
rtl/ahb_regs.sv
rtl/reg_interface.sv
tests/unit/reg_interface_tb.sv
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
LIST

# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
# Fabric 20 ns against core 7.692 ns, with the core clock started at several offsets
phases="0 1300 5100 13700"
clocks="+fabric_period_ps=20000 +core_period_ps=7692"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ] && grep -q '^BENCH PASS' "$2" && ! grep -q -E 'BENCH FAIL|%Error|ERROR' "$2"; then
    passed=$((passed + 1))
    echo "pass  $3"
  else
    failed=$((failed + 1))
    echo "FAIL  $3 (see $2)"
  fi
}

seed=1
for phase in $phases; do
  log=$build/poppy_phase$phase.log
  poppy sim -f "$build/files.f" --timescale 1ns/1ps --top reg_interface_tb --seed $seed \
    $clocks +phase_ps=$phase +seed=$seed > "$log" 2>&1
  record $? "$log" "poppy phase $phase ps seed $seed"
  seed=$((seed + 1))
done

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module reg_interface_tb -Mdir "$build/verilator" -f "$build/files.f" > "$build/verilator_build.log" 2>&1
if [ $? -ne 0 ]; then
  failed=$((failed + 1))
  echo "FAIL  verilator build (see $build/verilator_build.log)"
else
  for phase in $phases; do
    log=$build/verilator_phase$phase.log
    "$build/verilator/Vreg_interface_tb" $clocks +phase_ps=$phase +seed=$seed > "$log" 2>&1
    record $? "$log" "verilator phase $phase ps seed $seed"
    seed=$((seed + 1))
  done
fi

echo "reg_interface: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
