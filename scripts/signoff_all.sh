#!/usr/bin/env bash
# Release build: both levels from the RTL at the 950 MHz grade, sign-off
# against the grade's limits and the 850 MHz limits, and the project's own
# checks
set -u
cd "$(dirname "$0")/.."

export GRADE=950
export CORE_PERIOD_PS=1052
log_dir=build/logs
mkdir -p $log_dir
source scripts/tally.sh

run() {
  local name=$1
  shift
  "$@" > "build/logs/$name.log" 2>&1
  tally "$name" $?
}

# slice views for the top's sign-off
slice_views=build/mtt_slice/views
slice_files=(-D slice_lef=$slice_views/mtt_slice.lef -D slice_gds=build/mtt_slice/6_final.gds
  -D slice_lib_slow=$slice_views/mtt_slice_SS.lib -D slice_lib_typical=$slice_views/mtt_slice_TT.lib
  -D slice_lib_fast=$slice_views/mtt_slice_FF.lib)

# figures record with RECORD=1
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# A whole sign-off run exits 0 on PASS and on OPEN, so its verdict is read
# too. A run in the background is tallied by the caller after its wait,
# since the tally's counts live in this shell.
signoff_level() {
  local config=$1 jobs=$2
  shift 2
  signoff run "signoff/$config.toml" -j "$jobs" "${record[@]}" "$@" > "build/logs/signoff-$config.log" 2>&1
  local status=$?
  grep -E "^(FAIL|ERROR|OPEN) |^SIGNOFF" "build/logs/signoff-$config.log" | head -n 60
  if ! grep -q "^SIGNOFF PASS" "build/logs/signoff-$config.log"; then
    status=1
  fi
  return $status
}

# the top's synthesis beside the slice to its clock tree
make top-synth > build/logs/flow-top-synth.log 2>&1 &
top_synth=$!
run flow-slice-early make slice-early-views
wait $top_synth
tally flow-top-synth $?
if [ "$failed" -ne 0 ]; then
  echo "the slice did not reach its clock tree or the top did not synthesise"
  exit 1
fi

# the top's routing beside the slice's
make top-route > build/logs/flow-top-route.log 2>&1 &
top_route=$!
run flow-slice make slice-final slice-views
wait $top_route
tally flow-top-route $?
if [ "$failed" -ne 0 ]; then
  echo "the slice did not reach GDS or the top did not route"
  exit 1
fi

# the slice's sign-off at both grades beside the top's ECO rounds
signoff_level mtt_slice_950 4 &
slice_signoff=$!
signoff_level mtt_slice 3 &
slice_signoff_850=$!
before_top=$failed
run flow-top make top-final
top_failed=$((failed - before_top))
wait $slice_signoff
tally signoff-mtt_slice_950 $?
wait $slice_signoff_850
tally signoff-mtt_slice $?
if [ "$top_failed" -ne 0 ]; then
  echo "the top did not reach GDS, so it is not judged"
  tally_end
  exit 1
fi

# the top's sign-off at both grades
signoff_level elbe_mtt_950 8 "${slice_files[@]}" -D slice_report=build/signoff/mtt_slice_950/report.json &
top_signoff=$!
signoff_level elbe_mtt 6 "${slice_files[@]}" -D slice_report=build/signoff/mtt_slice/report.json &
top_signoff_850=$!
wait $top_signoff
tally signoff-elbe_mtt_950 $?
wait $top_signoff_850
tally signoff-elbe_mtt $?

# project checks on both levels at the grade
names=()
pids=()
start() {
  local name=$1
  shift
  "$@" > "build/logs/$name.log" 2>&1 &
  names+=("$name")
  pids+=($!)
}
top_out=build/elbe_mtt
start scan-slice python3 scripts/scan_shift.py mtt_slice --netlist build/mtt_slice/6_final.v
start scan-top python3 scripts/scan_shift.py elbe_mtt --netlist $top_out/6_final.v \
  --block-netlist build/mtt_slice/6_final.v --chains $top_out/reports/scan_chains.txt --out $top_out
for mode in func shift; do
  for corner in SS TT FF; do
    start flat-$mode-$corner env MODE=$mode CORNER=$corner TOP_RUN=build/signoff/elbe_mtt_950 \
      SLICE_RUN=build/signoff/mtt_slice_950 REPORT=$top_out/reports/flat_timing_${mode}_$corner.txt \
      sta -no_init -threads 2 -exit scripts/flat_timing.tcl
  done
done
odbpy=(openroad -no_init -no_splash -threads 8 -python -exit)
run check-slice env LEVEL=mtt_slice PYTHONPATH=flow "${odbpy[@]}" scripts/check_floorplan.py build/mtt_slice/6_final.odb
run check-top env LEVEL=elbe_mtt PYTHONPATH=flow "${odbpy[@]}" scripts/check_floorplan.py $top_out/6_final.odb
# placed pins, die and bump map as in release 1.1
run pins-slice "${odbpy[@]}" scripts/check_pins.py compare build/mtt_slice/6_final.odb flow/pins/mtt_slice_11.txt
run pins-top "${odbpy[@]}" scripts/check_pins.py compare $top_out/6_final.odb flow/pins/elbe_mtt_11.txt \
  --bumps flow/bumps/elbe_mtt.bumps
run ir-slice env LEVEL=mtt_slice PYTHONPATH=flow "${odbpy[@]}" scripts/ir_static.py build/mtt_slice/6_final.odb \
  build/signoff/mtt_slice_950/power/instances.tsv
run ir-top env LEVEL=elbe_mtt PYTHONPATH=flow "${odbpy[@]}" scripts/ir_static.py $top_out/6_final.odb \
  build/signoff/elbe_mtt_950/power/instances.tsv --report $top_out/reports/ir_static.txt
for index in "${!names[@]}"; do
  wait "${pids[$index]}"
  tally "${names[$index]}" $?
done

tally_end
