#!/usr/bin/env bash
# CI checks and their tally
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p $log_dir
source scripts/tally.sh

# short checks in turn
for name in model min-view fourstate invariants; do
  case $name in
    model) command=(python3 -m pytest -q -p no:cacheprovider tests/test_model.py) ;;
    min-view) command=(python3 -m pytest -q -p no:cacheprovider tests/test_min_view.py) ;;
    fourstate) command=(bash tests/fourstate/run.sh) ;;
    invariants) command=(bash tests/invariants/run.sh) ;;
  esac
  "${command[@]}" > "build/ci/$name.log" 2>&1
  status=$?
  cat "build/ci/$name.log"
  tally "$name" "$status"
done

# sign-off checks and the flow side by side
# An open item listed in signoff/pending still exits 0.
names=(signoff-slice signoff-top flow)
pids=()
signoff run signoff/mtt_slice_950.toml --only "${SLICE_CHECKS:-lock,design,bench,coverage,mutants}" \
  --out build/signoff/mtt_slice.ci -j 3 > build/ci/signoff-slice.log 2>&1 &
pids+=($!)
signoff run signoff/elbe_mtt_950.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" \
  --out build/signoff/elbe_mtt.ci -j 5 > build/ci/signoff-top.log 2>&1 &
pids+=($!)
make ci-flow > build/ci/flow.log 2>&1 &
pids+=($!)

for index in "${!names[@]}"; do
  wait "${pids[$index]}"
  status=$?
  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error|note)|^SIGNOFF|^figures|passed|failed| s$" "build/ci/${names[$index]}.log" | head -n 60
  tally "${names[$index]}" "$status"
done

# The slice's placed pins against release 1.1's, and the same check on
# that database with one pin moved 0.216 um east, which must fail.
odbpy=(openroad -no_init -no_splash -threads 4 -python -exit)
slice_db=build/mtt_slice/2_floorplan.odb
"${odbpy[@]}" scripts/check_pins.py compare $slice_db flow/pins/mtt_slice_11.txt > build/ci/pins.log 2>&1
status=$?
cat build/ci/pins.log
tally pins $status
"${odbpy[@]}" scripts/check_pins.py compare $slice_db flow/pins/mtt_slice_11.txt \
  --move-pin "pool_req_kind[2]" 0.216 > build/ci/pins-moved.log 2>&1
status=$?
cat build/ci/pins-moved.log
if [ "$status" -eq 1 ] && grep -q "^FAIL pins: 1 differences" build/ci/pins-moved.log; then
  tally pins-moved 0
else
  tally pins-moved 1
fi

tally_end
