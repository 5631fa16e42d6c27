#!/usr/bin/env bash
# Bank queue depth and search step invariants of the slice in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

: "${FLOW_HOME:?FLOW_HOME must name the ORFS flow folder, for the clock gate model of the kit}"
cell_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
out=/tmp/invariants_build
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/mtt_slice.json"))["files"]))')
if ! iverilog -g2012 -o "$out/invariants.vvp" -s slice_invariants_tb "${rtl[@]}" tb/models/fakeram_256x128.sv \
  tb/models/fakeram7_256x32.sv "$cell_model" tests/invariants/slice_invariants_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "INVARIANTS FAIL: Icarus could not compile the slice"
  exit 1
fi

status=0

# normal runs
for test in bank_queue search_step; do
  vvp -n "$out/invariants.vvp" "+test=$test" | tee "$out/$test.log"
  if ! grep -q "^INVARIANTS PASS $test" "$out/$test.log"; then
    status=1
  fi
done

# Each planted fault must trip its own assertion.
for test in bank_queue search_step; do
  case $test in
    bank_queue) expected="above the bound" ;;
    search_step) expected="in SEARCH_WAIT, below" ;;
  esac
  vvp -n "$out/invariants.vvp" "+test=$test" +plant_fault > "$out/$test.planted.log"
  grep "^INVARIANTS" "$out/$test.planted.log"
  if grep -q "^INVARIANTS FAIL $test: .*$expected" "$out/$test.planted.log"; then
    echo "INVARIANTS planted fault in $test caught"
  else
    echo "INVARIANTS FAIL: the planted fault in $test was not caught"
    status=1
  fi
done

exit $status
