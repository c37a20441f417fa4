#!/usr/bin/env bash
# usage: exception_report.sh DATABASE [MODE=SDC ...]
# Without MODE=SDC pairs the level's three modes are read from constraints/.
set -u -o pipefail
cd "$(dirname "$0")/.."

database=$1
shift
level=${LEVEL:-port_scheduler}
out=${OUT:-${BUILD_ROOT:-build}/exceptions}
modes=("$@")
if [ ${#modes[@]} -eq 0 ]; then
  modes=(func=constraints/$level.func.sdc shift=constraints/$level.shift.sdc capture=constraints/$level.capture.sdc)
fi
mkdir -p "$out"
if [ -n "${VARIANT:-}" ]; then
  echo "exception_report: setting BINS=${BINS:-?}, $level$VARIANT, $database"
fi
if [ ! -f "$database" ]; then
  echo "exception_report: FAIL, no file $database"
  exit 1
fi

# one session for each mode, one after the other
status=0
logs=()
for pair in "${modes[@]}"; do
  mode=${pair%%=*}
  sdc=${pair#*=}
  rm -f "$out/$mode.tsv" "$out/$mode.endpoints.tsv"
  DATABASE=$database MODE=$mode SDC=$sdc OUT=$out timeout 3600 \
    openroad -no_init -no_splash -exit scripts/exception_report.tcl > "$out/$mode.log" 2>&1
  code=$?
  logs+=("$out/$mode.log")
  grep -E '^(FAIL|EXCEPTIONS|TOTAL|CLASS|Error)|^mode |^[a-z]+ +[0-9]+  set_' "$out/$mode.log"
  if [ $code -ne 0 ] || ! grep -q "^EXCEPTIONS $mode PASS" "$out/$mode.log"; then
    echo "FAIL $mode: exit $code ($out/$mode.log)"
    status=1
  fi
done

# totals over the modes
awk '$1 == "TOTAL" {excepted += $4; reached += $6; governed += $8; timed += $10}
  END {printf "exception_report: %d endpoints excepted, of %d timed; summed over exceptions %d reached, %d governed\n", excepted, timed, reached, governed}' \
  "${logs[@]}"
echo "exception_report: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
