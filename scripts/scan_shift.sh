#!/usr/bin/env bash
# Shift a pattern through every scan chain of a level's routed or stitched netlist
# and check that each chain gives it back after exactly its length.
# usage: scan_shift.sh LEVEL, with DATABASE, CHAINS and OUT to override the defaults
set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scan_shift.sh LEVEL}
build_root=${BUILD_ROOT:-build}
build=$build_root/$level
out=${OUT:-$build_root/scan_shift/$level}
chains=${CHAINS:-$build/reports/scan_chains.tsv}
fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}
if [ -n "${VARIANT:-}" ]; then
  echo "scan_shift: setting BINS=${BINS:-?}, $level$VARIANT, build folder $build_root"
fi

# latest database that holds the chains
database=${DATABASE:-}
if [ -z "$database" ]; then
  for stage in 6_final 6_3_global_route 6_2_cts 6_1_stitch; do
    if [ -f "$build/$stage.odb" ]; then
      database=$build/$stage.odb
      break
    fi
  done
fi
[ -n "$database" ] || fail "no stitched database in $build"
[ -f "$database" ] || fail "no file $database"
[ -f "$chains" ] || fail "no chain report $chains"
rm -rf "$out"
mkdir -p "$out"
echo "scan_shift: $database, chains from $chains"

# netlists
# a hardened partition inside the level is simulated from its own latest database
DATABASE=$database NETLIST=$out/netlist.v BLOCKS=$out/blocks.txt SIMULATION=1 \
  openroad -no_init -no_splash -exit scripts/write_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; fail "could not write the netlist ($out/netlist.log)"; }
netlists=("$out/netlist.v")
while read -r block; do
  block_database=
  for stage in 6_final 6_3_global_route 6_2_cts 6_1_stitch; do
    if [ -f "$build_root/$block/$stage.odb" ]; then
      block_database=$build_root/$block/$stage.odb
      break
    fi
  done
  [ -n "$block_database" ] || fail "no stitched database of the partition $block"
  DATABASE=$block_database NETLIST=$out/$block.v BLOCKS=/dev/null SIMULATION=1 \
    openroad -no_init -no_splash -exit scripts/write_netlist.tcl > "$out/netlist_$block.log" 2>&1 \
    || fail "could not write the netlist of $block ($out/netlist_$block.log)"
  netlists+=("$out/$block.v")
done < "$out/blocks.txt"

# kit cells
# the kit's sequential cells get 0.1 ns from clock to Q, so that a register
# deeper in a zero-delay clock tree does not take its neighbour's new value
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' "$cells/sg13g2_stdcell.v" > "$out/cells.v"
[ "$(grep -c 'buf #(0.1) (Q' "$out/cells.v")" -gt 10 ] || fail "no register output found to delay in $cells/sg13g2_stdcell.v"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories=()
for master in $(grep -ohE '^\s*RM_IHPSG13_\w+' "${netlists[@]}" | sort -u); do
  memories+=("$sram/$master.v")
done
if [ ${#memories[@]} -gt 0 ]; then
  memories+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

python3 scripts/scan_bench.py "$out/netlist.v" "$level" "$chains" "$out/bench.sv" || fail "no testbench"

# simulation
# the kit's timing checks carry edge paths that Icarus can't read, so they are left out
iverilog -g2012 -gno-specify -DFUNCTIONAL -s scan_shift_bench -o "$out/bench.vvp" "$out/bench.sv" "${netlists[@]}" \
  "$out/cells.v" "$cells/sg13g2_udp.v" "${memories[@]}" > "$out/build.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log" | head -20
[ $status -eq 0 ] || fail "Icarus could not build the bench ($out/build.log)"
started=$SECONDS
timeout 3600 vvp -n "$out/bench.vvp" > "$out/run.log" 2>&1
status=$?
grep -E '^(CHAIN|SCAN)' "$out/run.log" | head -40
echo "scan_shift: simulation exit $status after $((SECONDS - started)) s"
[ $status -eq 0 ] || fail "the simulation stopped ($out/run.log)"
grep -qx 'SCAN PASS' "$out/run.log" || fail "a chain lost or changed its pattern ($out/run.log)"
echo "scan_shift: PASS"
