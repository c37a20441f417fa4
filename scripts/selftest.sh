#!/usr/bin/env bash
# Each own check must fail on a bad input, and say why.
set -u -o pipefail
cd "$(dirname "$0")/.."

placed=${1:-build/port_scheduler/5_place.odb}
out=${SELFTEST_OUT:-build/selftest}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$out/$name.log"; then
    echo "PASS $name: failed as expected (exit $status)"
    grep -E "$pattern" "$out/$name.log" | head -3 | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no line matches '$pattern' ($out/$name.log)"
    failed=$((failed + 1))
  fi
}

sdcs=(constraints/port_scheduler.func.sdc constraints/port_scheduler.shift.sdc constraints/port_scheduler.capture.sdc)

expect_failure place_missing_database "no file" \
  python3 scripts/check_place.py "$out/missing.odb" "${sdcs[@]}"
expect_failure place_bad_constraints "constraint: .*not found" \
  python3 scripts/check_place.py "$placed" tests/cases/check_place_bad.sdc
expect_failure place_unconstrained "unconstrained (cfg_rsp|report|grant)_" \
  python3 scripts/check_place.py "$placed" tests/cases/check_place_bad.sdc

# damaged copy of the placed partition
SOURCE_DB=$placed DAMAGED_DB=$out/damaged.odb \
  openroad -no_init -no_splash -exit tests/cases/damage_placement.tcl > "$out/damage.log" 2>&1 \
  || { echo "FAIL damage: could not write the damaged database ($out/damage.log)"; failed=$((failed + 1)); }
expect_failure place_macro_off_grid "off the manufacturing grid" \
  python3 scripts/check_place.py "$out/damaged.odb" "${sdcs[0]}"
expect_failure place_cut_supply "is not on a POWER net" \
  python3 scripts/check_place.py "$out/damaged.odb" "${sdcs[0]}"
expect_failure floorplan_orientation "^FAIL +macro/next_table/orientation" \
  python3 scripts/check_floorplan.py port_scheduler "$out/damaged.odb"
expect_failure floorplan_halo "^FAIL +keepout/halo" \
  python3 scripts/check_floorplan.py port_scheduler "$out/damaged.odb"
# chains from the stock stitcher, in numbers the plan does not have
SOURCE_DB=$placed STITCHED_DB=$out/stitched.odb \
  openroad -no_init -no_splash -exit tests/cases/stitch_stock.tcl > "$out/stitch.log" 2>&1 \
  || { echo "FAIL stitch: could not write the stitched database ($out/stitch.log)"; failed=$((failed + 1)); }
expect_failure floorplan_chain_count "^FAIL +scan/chain_count" \
  python3 scripts/check_floorplan.py port_scheduler "$out/stitched.odb"
expect_failure floorplan_missing_database "no file" \
  python3 scripts/check_floorplan.py port_scheduler "$out/missing.odb"

# damaged copy of the stitched top: u_port1 moved, u_port2 unmirrored, a group
# memory turned, clk_pon on the north edge, one lockup latch left out and
# another moved to the next partition
SOURCE_DB=build/upstream_shaper/6_1_stitch.odb DAMAGED_DB=$out/damaged_top.odb \
  openroad -no_init -no_splash -exit tests/cases/damage_top.tcl > "$out/damage_top.log" 2>&1 \
  || { echo "FAIL damage_top: could not write the damaged database ($out/damage_top.log)"; failed=$((failed + 1)); }
expect_failure floorplan_top_channel "^FAIL +channel/u_port0-1 +49\.84 um" \
  python3 scripts/check_floorplan.py upstream_shaper "$out/damaged_top.odb"
expect_failure floorplan_top_orientation "^FAIL +partition/u_port2 .* R0, target .* MY" \
  python3 scripts/check_floorplan.py upstream_shaper "$out/damaged_top.odb"
expect_failure floorplan_top_memory "^FAIL +macro/bucket_high/orientation +R0, target MX" \
  python3 scripts/check_floorplan.py upstream_shaper "$out/damaged_top.odb"
expect_failure floorplan_top_pin_side "^FAIL +pins/west .*clk_pon" \
  python3 scripts/check_floorplan.py upstream_shaper "$out/damaged_top.odb"
expect_failure floorplan_top_lockup "^FAIL +scan/scan_in\[0\]/lockup +2 sg13g2_dllrq_1" \
  python3 scripts/check_floorplan.py upstream_shaper "$out/damaged_top.odb"
expect_failure floorplan_top_lockup_place "^FAIL +scan/scan_in\[1\]/lockup .*scan_lockup_1_u_port3 stands" \
  python3 scripts/check_floorplan.py upstream_shaper "$out/damaged_top.odb"

# manufacturability rules on a copy of the partition after its clock tree, with
# every trunk net on Metal2, a flop against its neighbour and two shapes on reserved tracks
clocked=build/port_scheduler/6_2_cts.odb
SOURCE_DB=$clocked BROKEN_DB=$out/broken_rules.odb \
  openroad -python -no_init -no_splash -exit tests/cases/break_rules.py > "$out/break_rules.log" 2>&1 \
  || { echo "FAIL break_rules: could not write the broken database ($out/break_rules.log)"; failed=$((failed + 1)); }
expect_failure rules_trunk_layers "^1 +[0-9]+ +trunk share 0\.0%" \
  python3 scripts/rules.py "$out/broken_rules.odb"
expect_failure rules_free_site "^rule2 .*\((west|east) " \
  python3 scripts/rules.py "$out/broken_rules.odb"
expect_failure rules_reserved_track "^rule3 (signal reserved_track_probe|power VDD): 1 Metal5" \
  python3 scripts/rules.py "$out/broken_rules.odb"
expect_failure rules_unrouted "is not routed" \
  python3 scripts/rules.py "$clocked"
expect_failure rules_missing_database "no file" \
  python3 scripts/rules.py "$out/missing.odb"

# scan shift: a chain report one flop short, and a chain that skips a flop
stitched=build/port_scheduler/6_1_stitch.odb
chains=build/port_scheduler/reports/scan_chains.tsv
last=$(awk -F'\t' '$1 == 2 {position = $5} END {print position}' "$chains")
awk -F'\t' -v last="$last" '$1 != 2 || $5 != last' "$chains" > "$out/short_chain.tsv"
expect_failure scan_short_report "^CHAIN 2 $last flops: .*FAILED" \
  env CHAINS="$out/short_chain.tsv" DATABASE="$stitched" OUT="$out/scan_short" bash scripts/scan_shift.sh port_scheduler
SOURCE_DB=$stitched CHAINS=$chains BROKEN_DB=$out/broken_scan.odb \
  openroad -no_init -no_splash -exit tests/cases/break_scan.tcl > "$out/break_scan.log" 2>&1 \
  || { echo "FAIL break_scan: could not write the broken database ($out/break_scan.log)"; failed=$((failed + 1)); }
expect_failure scan_skipped_flop "^CHAIN 1 [0-9]+ flops: .*FAILED" \
  env DATABASE="$out/broken_scan.odb" OUT="$out/scan_skipped" bash scripts/scan_shift.sh port_scheduler
expect_failure scan_missing_report "no chain report" \
  env CHAINS="$out/missing.tsv" OUT="$out/scan_missing" bash scripts/scan_shift.sh port_scheduler

# reset: a valid without reset
expect_failure reset_unknown_valid "^UNKNOWN grant_valid" \
  env TOP=reset_unknown FILES=tests/cases/reset_unknown.sv bash scripts/reset_sim.sh
expect_failure reset_missing_file "no file" \
  env FILES="$out/missing.sv" bash scripts/reset_sim.sh

# flat timing with no level's netlist
expect_failure flat_missing_netlist "no netlist of upstream_shaper" \
  env SIGNOFF_DIR="$out/nothing" FLOW_DIR="$out/nothing" OUT="$out/flat" bash scripts/flat_timing.sh

# targets: the top with a 49.84 um channel, and no clock tree
mkdir -p "$out/targets/upstream_shaper"
SOURCE_DB=build/upstream_shaper/5_place.odb WIDENED_DB=$out/targets/upstream_shaper/5_place.odb \
  openroad -no_init -no_splash -exit tests/cases/widen_channel.tcl > "$out/widen_channel.log" 2>&1 \
  || { echo "FAIL widen_channel: could not write the widened database ($out/widen_channel.log)"; failed=$((failed + 1)); }
expect_failure targets_wide_channel "^FAIL +channels/u_port0-u_port1 +49\.84 um" \
  env TARGETS_BUILD="$out/targets" python3 scripts/targets.py upstream_shaper
expect_failure targets_no_tree "^FAIL +port_skew +needs the top's clock tree" \
  env TARGETS_BUILD="$out/targets" python3 scripts/targets.py upstream_shaper

# exception report: an exception that matches nothing, an unparsed line and a same-clock false path
expect_failure exceptions_bad_sdc "^FAIL" \
  env OUT="$out/exceptions" bash scripts/exception_report.sh "$placed" bad=tests/cases/exception_report_bad.sdc

# strict antenna check: a kit inverter with 500 um of Metal2 and Metal3 on its
# input, once with no driver and once with a driver that joins on Metal3 only,
# which the kit's own deck passes
for mode in wire late_driver bare diode; do
  ${PYTHON_EXE:-python3} tests/cases/antenna_wire.py "$out/antenna_$mode.gds" "antenna_$mode" $mode \
    > "$out/antenna_$mode.log" 2>&1 \
    || { echo "FAIL antenna_$mode: could not write the GDS ($out/antenna_$mode.log)"; failed=$((failed + 1)); }
done
expect_failure antenna_long_wire "^ANTENNA FAIL 12 markers, 12 misses, .*worst ratio 828\.7 \(Ant\.b_Metal3\)" \
  env OUT="$out/antenna_wire" REPORT="$out/antenna_wire.txt" bash scripts/antenna_strict.sh antenna_wire "$out/antenna_wire.gds"
expect_failure antenna_late_driver "^ANTENNA FAIL 12 markers, 12 misses, .*worst ratio 414\.6 \(Ant\.b_Metal2\)" \
  env OUT="$out/antenna_late_driver" REPORT="$out/antenna_late_driver.txt" \
  bash scripts/antenna_strict.sh antenna_late_driver "$out/antenna_late_driver.gds"
expect_failure antenna_missing_gds "^ANTENNA FAIL no file" \
  env OUT="$out/antenna_missing" REPORT="$out/antenna_missing.txt" bash scripts/antenna_strict.sh antenna_wire "$out/missing.gds"
# a deck that is strict already, as a changed kit deck would be, must not run unchecked
expect_failure antenna_changed_deck "^ANTENNA FAIL the substitution .* changed nothing" \
  env KIT_DECK="$out/antenna_wire/antenna_strict.drc" OUT="$out/antenna_changed" REPORT="$out/antenna_changed.txt" \
  bash scripts/antenna_strict.sh antenna_wire "$out/antenna_wire.gds"
# the inverter without the wire, and the wire with a diode on Metal1, must pass,
# so that the failures above come from the wire and a repaired net stands
for mode in bare diode; do
  if env OUT="$out/antenna_$mode" REPORT="$out/antenna_$mode.txt" \
    bash scripts/antenna_strict.sh "antenna_$mode" "$out/antenna_$mode.gds" > "$out/antenna_${mode}_check.log" 2>&1; then
    echo "PASS antenna_$mode: $(tail -n 1 "$out/antenna_${mode}_check.log")"
    passed=$((passed + 1))
  else
    echo "FAIL antenna_$mode: the check failed ($out/antenna_${mode}_check.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
