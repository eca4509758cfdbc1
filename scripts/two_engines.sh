#!/usr/bin/env bash
# ---------------------------------------------------------------
# two_engines.sh : sustained workload of the two-engine variant
# ---------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/two_engines}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Bench copy with the variant's parameter, since the bench itself
# overrides none
cp tb/*.sv "$build/"
sed -i 's/^  scppm_dec dut (/  scppm_dec #(.NUM_ENGINES(2)) dut (/' "$build/scppm_dec_tb.sv"
grep -q 'NUM_ENGINES(2)) dut' "$build/scppm_dec_tb.sv"

# ---------------------------------------------------------------
# Build
# ---------------------------------------------------------------
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
rtl=$(grep -v -E '^\s*(#|$)' rtl/files.f | tr '\n' ' ')
bench="$build/scppm_tb_pkg.sv $build/slot_source.sv $build/dec_sink.sv $build/ahb_master.sv $build/scppm_dec_tb.sv"
verilator --binary --timing -j "${THREADS:-8}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scppm_dec_tb -Mdir "$build/obj" -o bench $rtl $bench $models > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }

# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
status=0
for run in workload early_stop crc_fail; do
    "$build/obj/bench" +test=$run +engines=2 +period_ns=7.692 > "$build/$run.log" 2>&1 || true
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$run.log" | tail -1)
    echo "$run: $verdict"
    grep -h '^FIGURE' "$build/$run.log" || true
    [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
