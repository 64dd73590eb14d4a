#!/usr/bin/env bash
# The checks that run on every landing. Each step is counted; a failed step fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" >"build/ci/$name.status"
  else
    echo "failed $((SECONDS - start))" >"build/ci/$name.status"
  fi
}

# Function checks on 7 cores beside the partition's placement on 8 threads
function_checks=lock,design,bench,coverage,mutants
(
  step part_function signoff run signoff/mir_part.toml -j 7 --only $function_checks --out build/ci/part_function
  step top_function signoff run signoff/mir_top.toml -j 7 --only $function_checks --out build/ci/top_function
) &
step part_place make ci-place
step top_synth make ci-top-synth
step xcheck bash scripts/xcheck.sh
step xcheck_fails_without_reset bash -c '! bash scripts/xcheck.sh -DNO_RESET'
step scan_shift bash scripts/scan_shift.sh
step scan_shift_fails_off_by_one bash -c 'out=$(bash scripts/scan_shift.sh 1 2>&1); status=$?; echo "$out"; [ $status -ne 0 ] && grep -q "^SCAN FAIL in [0-9]* chains" <<< "$out"'
step flush_echo bash scripts/flush_echo.sh
step flush_echo_fails_without_late bash -c '! bash scripts/flush_echo.sh +late_percent=0'
wait

step part_early signoff run signoff/mir_part.toml --early build/mir_part/3_place.odb
step top_early signoff run signoff/mir_top.toml --early build/mir_top/1_synth.v
step floorplan_check make check-floorplan
step spare_coverage bash -c 'LEVEL=mir_part DB=build/mir_part/3_place.odb openroad -no_init -no_splash -exit -threads 4 scripts/spare_coverage.tcl'
step spare_coverage_fails make check-spares-bad SPARE_DB_PART=build/mir_part/3_place.odb
step floorplan_check_fails make check-floorplan-bad
step withdrawn_shape make check-withdrawn

passed=0
failed=0
for status in build/ci/*.status; do
  name=$(basename "$status" .status)
  read -r verdict seconds <"$status"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $seconds s; the end of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log" | sed 's/^/    /'
  fi
done
grep -h '^SIGNOFF' build/ci/*.log | sed 's/^/ci: verdict /'

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
