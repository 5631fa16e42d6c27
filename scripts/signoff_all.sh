#!/usr/bin/env bash
# Release build: the base rebuilt from its commit, the change on its routed
# top, sign-off and the project's own checks
set -u
cd "$(dirname "$0")/.."

log_dir=build/logs
mkdir -p $log_dir
source scripts/tally.sh

run() {
  local name=$1
  shift
  "$@" > "build/logs/$name.log" 2>&1
  tally "$name" $?
}

# the final top and the base it starts from
top_out=build/elbe_mtt_eco
base=build/base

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

# The slices are the base's. This tree's slice folder is a link into the
# base's build, and this tree's make never runs a slice stage, since its
# content stamps would not match the base's and it would rebuild them.
run base-source make base-source
if [ -e build/mtt_slice ] && [ ! -L build/mtt_slice ]; then
  echo "build/mtt_slice is a folder of its own; the release takes the base's slice"
  exit 1
fi
ln -sfn base/build/mtt_slice build/mtt_slice
base_make() {
  make -C $base "$@"
}

# the changed RTL's synthesis beside the base's slice to its clock tree
make top-synth > build/logs/flow-top-synth.log 2>&1 &
top_synth=$!
base_make top-synth > build/logs/base-top-synth.log 2>&1 &
base_synth=$!
run base-slice-early base_make slice-early-views
wait $top_synth
tally flow-top-synth $?
wait $base_synth
tally base-top-synth $?
if [ "$failed" -ne 0 ]; then
  echo "the base slice did not reach its clock tree or a top did not synthesise"
  exit 1
fi

# the base top's routing beside the slice's
base_make LEVEL=elbe_mtt route > build/logs/base-top-route.log 2>&1 &
top_route=$!
run base-slice base_make slice-final slice-views
wait $top_route
tally base-top-route $?
if [ "$failed" -ne 0 ]; then
  echo "the base slice did not reach GDS or the base top did not route"
  exit 1
fi

# the slice's sign-off beside the base top's ECO and the change
signoff_level mtt_slice 4 &
slice_signoff=$!
before_top=$failed
run base-top base_make top-final
if [ "$failed" -eq "$before_top" ]; then
  run change make top-change
fi
top_failed=$((failed - before_top))
wait $slice_signoff
tally signoff-mtt_slice $?
# Without a final top (or with an old one left in the build) there is
# nothing to judge at the top.
if [ "$top_failed" -ne 0 ]; then
  echo "the base top or the change failed, so the final top is not judged"
  tally_end
  exit 1
fi
signoff_level elbe_mtt_eco 12 "${slice_files[@]}"
tally signoff-elbe_mtt_eco $?

# project checks on the slice and the final top
names=()
pids=()
start() {
  local name=$1
  shift
  "$@" > "build/logs/$name.log" 2>&1 &
  names+=("$name")
  pids+=($!)
}
start scan-slice python3 scripts/scan_shift.py mtt_slice --netlist build/mtt_slice/6_final.v
start scan-top python3 scripts/scan_shift.py elbe_mtt --netlist $top_out/6_final.v \
  --block-netlist build/mtt_slice/6_final.v --chains $top_out/reports/scan_chains.txt --out $top_out
for mode in func shift; do
  for corner in SS TT FF; do
    start flat-$mode-$corner env MODE=$mode CORNER=$corner TOP_RUN=build/signoff/elbe_mtt_eco \
      SLICE_RUN=build/signoff/mtt_slice REPORT=$top_out/reports/flat_timing_${mode}_$corner.txt \
      sta -no_init -threads 2 -exit scripts/flat_timing.tcl
  done
done
odbpy=(openroad -no_init -no_splash -threads 8 -python -exit)
run check-slice env LEVEL=mtt_slice PYTHONPATH=flow "${odbpy[@]}" scripts/check_floorplan.py build/mtt_slice/6_final.odb
run check-top env LEVEL=elbe_mtt PYTHONPATH=flow FLOW_OUT=$top_out "${odbpy[@]}" scripts/check_floorplan.py $top_out/6_final.odb
run ir-slice env LEVEL=mtt_slice PYTHONPATH=flow "${odbpy[@]}" scripts/ir_static.py build/mtt_slice/6_final.odb \
  build/signoff/mtt_slice/power/instances.tsv
run ir-top env LEVEL=elbe_mtt PYTHONPATH=flow FLOW_OUT=$top_out "${odbpy[@]}" scripts/ir_static.py $top_out/6_final.odb \
  build/signoff/elbe_mtt_eco/power/instances.tsv --report $top_out/reports/ir_static.txt
for index in "${!names[@]}"; do
  wait "${pids[$index]}"
  tally "${names[$index]}" $?
done

tally_end
