#!/usr/bin/env bash
# Four-state simulation of the top's RTL through both resets, together and alone:
# every control output must be known from a few cycles into the first reset on.
# usage: reset_sim.sh, with TOP, FILES and DEFINES to override the design and OUT the folder
set -u -o pipefail
cd "$(dirname "$0")/.."

top=${TOP:-upstream_shaper}
out=${OUT:-${BUILD_ROOT:-build}/reset_sim/$top}
fail() {
  echo "reset_sim: FAIL, $*"
  exit 1
}
# the design's files and defines, of the derivative with BINS=128
design=designs/upstream_shaper${VARIANT:-}.json
if [ -z "${FILES:-}" ]; then
  FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "$design can't be read"
  if [ -z "${DEFINES+set}" ]; then
    DEFINES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' "$design") \
      || fail "$design can't be read"
  fi
  if [ -n "${VARIANT:-}" ]; then
    echo "reset_sim: setting BINS=${BINS:-?}, $design, defines ${DEFINES:-none}"
  fi
fi
slang_defines=
for define in ${DEFINES:-}; do
  slang_defines+=" -D $define"
done
for file in $FILES; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$out"
mkdir -p "$out"

# elaboration
# Icarus stops on the RTL's packed structs (an assertion in its elaborator on a
# member of an array element), so the RTL goes through the synthesis front end
# first and is written back as plain Verilog processes. Comb logic then comes as
# ?: expressions, which merge an unknown select more strictly than if and case.
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
{
  echo "read_liberty -lib -ignore_miss_func $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  for lib in "$sram"/lib/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang --top $top$slang_defines $FILES"
  echo "hierarchy -check -top $top"
  echo "write_verilog -noattr $out/rtl.v"
} > "$out/elaborate.ys"
TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1 \
  || { grep -iE 'error' "$out/elaborate.log" | head -5; fail "the RTL can't be elaborated ($out/elaborate.log)"; }

python3 scripts/reset_bench.py "$out/rtl.v" "$top" "$out/bench.sv" || fail "no testbench"

# kit models of the memories and the clock gate
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=()
for master in $(grep -ohE '^\s*RM_IHPSG13_\w+' "$out/rtl.v" | sort -u); do
  memories+=("$sram/verilog/$master.v")
done
if [ ${#memories[@]} -gt 0 ]; then
  memories+=("$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

# simulation
iverilog -g2012 -gno-specify -DFUNCTIONAL -s reset_bench -o "$out/bench.vvp" "$out/bench.sv" "$out/rtl.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${memories[@]}" > "$out/build.log" 2>&1
status=$?
grep -vE 'sorry: (ifnone with an edge-sensitive path|constant selects in always_)' "$out/build.log" | head -20
[ $status -eq 0 ] || fail "Icarus could not build the bench ($out/build.log)"
started=$SECONDS
timeout 3600 vvp -n "$out/bench.vvp" > "$out/run.log" 2>&1
status=$?
grep -E '^(UNKNOWN|RESET)' "$out/run.log" | head -30
echo "reset_sim: simulation exit $status after $((SECONDS - started)) s"
[ $status -eq 0 ] || fail "the simulation stopped ($out/run.log)"
grep -qx 'RESET PASS' "$out/run.log" || fail "a control output is unknown ($out/run.log)"
echo "reset_sim: PASS"
