#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_unit_mbist.sh : memory test bench on faulty SRAM models
# ---------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit/mbist}
cases=$root/tests/cases/mbist
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
broken=0

while [ $# -gt 0 ]; do
  case $1 in
    --cases)  cases=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --broken) broken=1; shift ;;
    *)        echo "usage: $0 [--cases DIR] [--broken]"; exit 2 ;;
  esac
done

mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
# The design's own list, with the faulty macro models in place of the
# PDK's.
{
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  cat <<LIST
tests/unit/mbist/sram_fault_pkg.sv
tests/unit/mbist/faulty_sram_core.sv
tests/unit/mbist/faulty_sram_1p.sv
tests/unit/mbist/faulty_sram_2p.sv
tb/scppm_tb_pkg.sv
tb/ahb_master.sv
tests/unit/mbist/mbist_tb.sv
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
LIST
} > "$build/files.f"

# ---------------------------------------------------------------
# Wrong expectations
# ---------------------------------------------------------------
# wrong_address expects the first failure of s1_stuck0 one address
# higher, and hidden_mask runs the fault of s2_mask against the result
# of the fault-free test. Both must be reported as failures.
if [ "$broken" -eq 1 ]; then
  source_cases=$cases
  cases=$build/broken_cases
  rm -rf "$cases"
  mkdir -p "$cases"
  printf '// wrong expectations\nwrong_address\nhidden_mask\n' > "$cases/list.txt"
  python3 - "$source_cases/s1_stuck0.txt" "$cases/wrong_address.txt" <<'EDIT'
import sys
lines = open(sys.argv[1]).read().splitlines()
for index, line in enumerate(lines):
    if line.startswith("fail "):
        lines[index] = "fail              %08x" % (int(line.split()[1], 16) + 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EDIT
  { sed -n '1,/^address_bit/p' "$source_cases/s2_mask.txt"
    grep -E '^(status|fail|cycle) ' "$source_cases/none.txt"; } > "$cases/hidden_mask.txt"
fi

# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
suffix=
[ "$broken" -eq 1 ] && suffix=_broken
passed=0
failed=0

record() {
  grep -E '^(PASS|FAIL)  |^cases: [0-9]+ passed' "$2"
  if [ "$1" -eq 0 ] && grep -qE '^cases: [0-9]+ passed, 0 failed$' "$2"; then
    passed=$((passed + 1))
    echo "pass  $3"
  else
    failed=$((failed + 1))
    grep -iE '%error|error:|fatal' "$2" | head -n 5
    echo "FAIL  $3, exit $1 (see $2)"
  fi
}

log=$build/poppy$suffix.log
poppy sim -f "$build/files.f" --timescale 1ns/1ps --top mbist_tb --seed 1 +cases="$cases" > "$log" 2>&1
record $? "$log" "poppy"

# The second simulator starts the arrays from random words, because it
# has no unknown value.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module mbist_tb -Mdir "$build/verilator" -f "$build/files.f" > "$build/verilator_build.log" 2>&1
if [ $? -ne 0 ]; then
  failed=$((failed + 1))
  echo "FAIL  verilator build (see $build/verilator_build.log)"
else
  log=$build/verilator$suffix.log
  "$build/verilator/Vmbist_tb" +verilator+seed+1 +sram_fill=random +cases="$cases" > "$log" 2>&1
  record $? "$log" "verilator"
fi

echo "mbist: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
