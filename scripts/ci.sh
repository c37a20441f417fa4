#!/usr/bin/env bash
# Every step runs even after a failure, and the last line counts them.
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${THREADS:-4}

# one step: its log goes to build/ci/NAME.log, its verdict to the group's list
step() {
  local group=$1 name=$2
  shift 2
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)" | tee -a "$out/$group.results"
  else
    echo "FAIL $name ($((SECONDS - started)) s), build/ci/$name.log:" | tee -a "$out/$group.results"
    tail -25 "$out/$name.log" | sed 's/^/    /'
  fi
}

# a signoff run passes only with a verdict line that says so
signoff_step() {
  local log=$1
  shift
  signoff "$@" -j "$threads" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# function checks and coverage of both levels
benches() {
  step benches bench_partition signoff_step "$out/ps.verdict" run signoff/port_scheduler.toml --only lock,design,bench,coverage --out "$out/ps"
  step benches bench_top signoff_step "$out/us.verdict" run signoff/upstream_shaper.toml --only lock,design,bench,coverage --out "$out/us"
  step benches long_bench scripts/long_bench.sh
}

# mutants of both levels, each in its own folder
mutants() {
  step mutants mutants_partition signoff_step "$out/ps_mutants.verdict" run signoff/port_scheduler.toml --only lock,design,bench,mutants --out "$out/ps_mutants"
  step mutants mutants_top signoff_step "$out/us_mutants.verdict" run signoff/upstream_shaper.toml --only lock,design,bench,mutants --out "$out/us_mutants"
}

# the partition through placement and scan stitching
partition() {
  # chains are stitched right after global placement, so the checks read the stitched database
  step partition place_partition make stitch LEVEL=port_scheduler THREADS="$threads"
  local placed=build/port_scheduler/6_1_stitch.odb
  step partition check_place python3 scripts/check_place.py "$placed" \
    constraints/port_scheduler.func.sdc constraints/port_scheduler.shift.sdc constraints/port_scheduler.capture.sdc
  step partition check_floorplan python3 scripts/check_floorplan.py port_scheduler "$placed"
  step partition early_partition signoff_step "$out/ps_early.verdict" run signoff/port_scheduler.toml --early "$placed" --out "$out/ps_early"
}

# the top's constraints on its synthesized netlist, and the derivative's partition bench at 128 bins
top() {
  step top synth_top make synth LEVEL=upstream_shaper THREADS="$threads"
  step top early_top signoff_step "$out/us_early.verdict" run signoff/upstream_shaper.toml --early build/upstream_shaper/1_synth.v --out "$out/us_early"
  step top bench_partition_128 signoff_step "$out/ps128.verdict" run signoff/port_scheduler_128.toml --only lock,design,bench --out "$out/ps128"
}

# a stop of more than 2^18 cycles with flows waiting in their bins, at both settings
long_stop() {
  step long_stop long_stop env LONG_BENCH_OUT=build/long_stop THREADS="$threads" scripts/long_bench.sh +test=long_stop
  step long_stop long_stop_128 env BINS=128 VARIANT=_128 LONG_BENCH_OUT=build/long_stop_128 THREADS="$threads" \
    scripts/long_bench.sh +test=long_stop
}

benches &
mutants &
partition &
top &
long_stop &
wait

passed=$(cat "$out"/*.results 2>/dev/null | grep -c '^PASS')
failed=$(cat "$out"/*.results 2>/dev/null | grep -c '^FAIL')
expected=14
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL ci: $((passed + failed)) of $expected steps reported"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
