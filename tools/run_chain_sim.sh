#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_chain_sim.sh : scan chain integrity simulation, gate level
# ---------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/scan}
results=$root/build/flow/results/ihp-sg13g2/scppm_dec/base
chains=${CHAIN_FILE:-$root/build/flow/scan_chains.txt}
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
           $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
mkdir -p "$build"

# --swap runs the checks on a copy of the netlist with two stages of
# chain 0 exchanged, which must fail.
swap=0
[ "${1:-}" = "--swap" ] && swap=1

fail() {
  echo "FAIL  $1"
  echo "chain_sim: 0 passed, 1 failed"
  exit 1
}

[ -f "$chains" ] || fail "no chain order at $chains"

# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
# The latest database of the flow, unless one is named
odb=${CHAIN_ODB:-}
for stage in 6_final 5_route 4_cts 3_place; do
  [ -z "$odb" ] && [ -f "$results/$stage.odb" ] && odb=$results/$stage.odb
done
netlist=${CHAIN_NETLIST:-}
label=$netlist
if [ -z "$netlist" ]; then
  [ -f "$odb" ] || fail "no stitched database at ${odb:-$results}"
  netlist=$build/stitched.v
  label="netlist of $odb"
  printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$netlist" > "$build/write_netlist.tcl"
  laypnr -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || fail "netlist not written (see $build/write_netlist.log)"
fi
[ -f "$netlist" ] || fail "no netlist at $netlist"

run=$build/intact
[ $swap -eq 1 ] && run=$build/swapped
rm -rf "$run"
mkdir -p "$run"

# ---------------------------------------------------------------
# Cell models and chain map
# ---------------------------------------------------------------
# Functions come from Liberty, which leaves the clock gates out; the
# SRAMs are empty shells, since no chain passes through them.
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $build/cells.v" \
  > "$build/cells.log" 2>&1 || fail "cell models (see $build/cells.log)"
yosys -q -p "read_liberty -lib $(echo $sram_libs); write_verilog -noattr -blackboxes $build/srams.v" \
  > "$build/srams.log" 2>&1 || fail "SRAM shells (see $build/srams.log)"
python3 "$root/scripts/make_chain_tb.py" map --chains "$chains" --map "$run/chain_map.svh" \
  --models "$build/clock_gates.v" || fail "chain map"

# Take the fill, decap and antenna cells out of a netlist written from
# the layout. Its 440,000 fill cells made the four-state run take six
# minutes instead of 20 s.
python3 "$root/scripts/make_chain_tb.py" strip --netlist "$netlist" --models "$build/cells.v" --out "$run/netlist.v" \
  || fail "netlist copy not written"
netlist=$run/netlist.v
if [ $swap -eq 1 ]; then
  python3 "$root/scripts/make_chain_tb.py" swap --chains "$chains" --netlist "$netlist" --out "$run/swapped.v" \
    || fail "swapped netlist not written"
  netlist=$run/swapped.v
  label="$label, two stages swapped"
fi

cat > "$run/files.f" <<LIST
$build/cells.v
$build/clock_gates.v
$build/srams.v
$netlist
$root/tests/scan/chain_tb.sv
LIST

# ---------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------
passed=0
failed=0

record() {
  sed -n '/^chain  length/,/^CHAIN/p' "$2"
  if [ "$1" -eq 0 ] && grep -q '^CHAIN PASS' "$2"; then
    passed=$((passed + 1))
    echo "pass  $3, $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    echo "FAIL  $3, $((SECONDS - started)) s (see $2)"
  fi
}

# Four states: the flops start unknown, and no X may reach a scan_out
# or a stage.
started=$SECONDS
poppy sim -f "$run/files.f" +incdir+"$run" --timescale 1ns/1ps --top chain_tb --seed 1 \
  > "$run/poppy.log" 2>&1
record $? "$run/poppy.log" "poppy, four states, $label"

# Two states from random values, as sign-off runs its benches. The C++
# is compiled without optimization, which cuts its compile from about
# four minutes to under one and takes the run from 12 s to 24 s.
started=$SECONDS
verilator --binary --timing -j 8 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module chain_tb -Mdir "$run/verilator" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  +incdir+"$run" -f "$run/files.f" > "$run/verilator_build.log" 2>&1
if [ $? -ne 0 ]; then
  failed=$((failed + 1))
  echo "FAIL  verilator build, $((SECONDS - started)) s (see $run/verilator_build.log)"
else
  "$run/verilator/Vchain_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$run/verilator.log" 2>&1
  record $? "$run/verilator.log" "verilator, random start, $label"
fi

echo "chain_sim: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
