#!/usr/bin/env bash
# The idle_refill run at full length, more than 2^18 idle cycles, which the sign-off run list leaves
# out for its run time. Plusargs on the command line replace the default run, and LONG_BENCH_OUT
# gives another build folder, so that two long runs can go side by side. With BINS=128 the
# derivative's design file and defines are simulated.
set -u -o pipefail
cd "$(dirname "$0")/.."

out=${LONG_BENCH_OUT:-${BUILD_ROOT:-build}/long_bench}
rm -rf "$out"
mkdir -p "$out"
if [ $# -gt 0 ]; then
  plusargs=("$@")
else
  plusargs=(+test=idle_refill +idle_cycles=300000)
fi

# bench and design files and their defines as sign-off builds them
design=designs/upstream_shaper${VARIANT:-}.json
sources=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] + d["files"]))' \
  "$design") || exit 1
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))
print(" ".join(dict.fromkeys(d.get("defines", []) + d["bench"].get("defines", []))))' "$design") || exit 1
define_options=()
for define in $defines; do
  define_options+=("-D$define")
done
if [ -n "${VARIANT:-}" ]; then
  echo "long_bench: setting BINS=${BINS:-?}, $design, defines ${defines:-none}"
fi

# the clock gate and its latch primitive are the only kit cells in the RTL
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo '`timescale 1ns/1ps'
  sed -n '/^primitive ihp_latch (/,/^endprimitive/p' "$cells/sg13g2_udp.v"
  sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v"
} > "$out/kit_cells.v"
if ! grep -q '^endprimitive' "$out/kit_cells.v" || ! grep -q '^endmodule' "$out/kit_cells.v"; then
  echo "long_bench: clock gate model not found in $cells"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-4}" \
    --top-module upstream_shaper_tb +define+FUNCTIONAL "${define_options[@]}" -Mdir "$out/obj" -o bench \
    $sources \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$out/kit_cells.v" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "long_bench: build failed, $out/build.log"
  exit 1
fi

echo "long_bench: ${plusargs[*]}"
started=$SECONDS
timeout 1800 "$out/obj/bench" "${plusargs[@]}" +period_ns=8.51 > "$out/run.log" 2>&1
status=$?
grep -E '^(INFO|FIGURE|BENCH|CHECK)' "$out/run.log" | tail -30
echo "long_bench: exit status $status after $((SECONDS - started)) s"

# the simulator's own report lines start with a dash and follow the bench's last line
[ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "BENCH PASS" ]
