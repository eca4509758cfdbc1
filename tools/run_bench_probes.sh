#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_bench_probes.sh : memory test run with its internal probes
# ---------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/probes}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

# --broken runs a copy of the controller whose BIST_EN stays high one
# cycle longer, which the probes must find.
broken=0
[ "${1:-}" = "--broken" ] && broken=1
run=$build/$([ $broken -eq 1 ] && echo broken || echo intact)
rm -rf "$run"
mkdir -p "$run"

sources=$(python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files']))")
if [ $broken -eq 1 ]; then
  original=rtl/mem_test_ctrl.sv
  sed 's/(phase == ENTER || phase == STEP)/(phase == ENTER || phase == STEP || phase == LEAVE)/' $original \
    > "$run/mem_test_ctrl.sv"
  cmp -s $original "$run/mem_test_ctrl.sv" && { echo "FAIL  no BIST_EN term found to change"; exit 1; }
  sources=$(echo "$sources" | sed "s|^rtl/mem_test_ctrl\.sv\$|$run/mem_test_ctrl.sv|")
fi

{
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$sources"
  echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))"
} > "$run/files.f"

log=$run/poppy.log
poppy sim -f "$run/files.f" --timescale 1ns/1ps --top scppm_dec_tb --seed 1 -DMBIST_PROBES -Itb +test=mbist \
  > "$log" 2>&1
status=$?
grep -E 'test_running high|BIST_EN high|^BENCH' "$log" | head -12
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
  echo "pass  poppy, test=mbist with probes"
  exit 0
fi
echo "FAIL  poppy, test=mbist with probes (see $log)"
exit 1
