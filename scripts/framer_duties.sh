#!/usr/bin/env bash
# The stop run with each framer duty of "Interface" left out of the bench's framer model in turn. The run with
# every duty must pass, and each run without one must fail on the no-quantum-twice check of the case that
# needs that duty. FRAMER_DUTIES_OUT gives another build folder.
set -u -o pipefail
cd "$(dirname "$0")/.."

out=${FRAMER_DUTIES_OUT:-build/framer_duties}

# every duty kept; the script builds the bench in the same folder
if ! LONG_BENCH_OUT=$out scripts/long_bench.sh +test=stop; then
  echo "framer_duties: the stop run with every duty did not pass"
  exit 1
fi

# duty, and the framer and flow whose grant must then be placed twice
cases=(
  "report_wait 1 470"
  "grant_delivery 2 480"
  "relock_grants 1 471"
  "relock_reports 2 481"
)

status=0
for entry in "${cases[@]}"; do
  read -r duty port flow <<< "$entry"
  log=$out/skip_$duty.log
  timeout 1800 "$out/obj/bench" +test=stop +framer_skip="$duty" +period_ns=8.51 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" != "BENCH FAIL" ]; then
    echo "framer_duties: $duty left out, the run ended with '$last', not BENCH FAIL"
    status=1
  elif ! grep -q "framer $port flow $flow: .*granted twice" "$log"; then
    echo "framer_duties: $duty left out, the run failed but not on framer $port flow $flow"
    grep '^CHECK FAIL' "$log" | head -5
    status=1
  else
    echo "framer_duties: $duty left out, BENCH FAIL as required"
    grep '^CHECK FAIL' "$log" | head -3
  fi
done
exit $status
