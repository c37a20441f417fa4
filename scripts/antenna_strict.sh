#!/usr/bin/env bash
# Antenna check of a level's merged GDS with a stricter copy of the kit's antenna deck,
# for the nets that cross a hardened partition's edge.
# usage: antenna_strict.sh LEVEL [GDS], with OUT, REPORT, KIT_DECK and TIMEOUT to override the defaults
set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: antenna_strict.sh LEVEL [GDS]}
build_root=${BUILD_ROOT:-build}
gds=${2:-$build_root/$level/6_final.gds}
out=${OUT:-$build_root/$level/antenna_strict}
report=${REPORT:-$build_root/$level/reports/antenna_strict.txt}
rule_decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=${KIT_DECK:-$rule_decks/antenna.drc}
threads=${THREADS:-4}
[ "$threads" -ge 1 ] 2>/dev/null && [ "$threads" -le 4 ] || threads=4
mkdir -p "$(dirname "$report")"
rm -f "$report"
fail() {
  echo "ANTENNA FAIL $*" | tee -a "$report"
  exit 1
}
if [ -n "${VARIANT:-}" ]; then
  echo "antenna_strict: setting BINS=${BINS:-?}, $level$VARIANT, build folder $build_root" | tee -a "$report"
fi

[ -f "$gds" ] || fail "no file $gds"
[ -f "$kit_deck" ] || fail "no kit deck $kit_deck"
rm -rf "$out"
mkdir -p "$out"

# absolute paths, since klayout saves the report relative to the input's folder
gds=$(realpath "$gds")
out=$(realpath "$out")

# strict copy of the deck
# the kit's deck takes any diffusion on a net as its diode and then judges the
# net at 20000, even when only a higher metal joins that diffusion, as at a
# partition's pin. the copy judges every net at the limit without a diode and
# leaves out a layer's area only when a diffusion is joined at or below it.
# script_dir is set so that the copy finds the kit's rule values
substitutions=(
  's/area(d) > 0.16 ? 1 : 0/0/'
  's/{ var =>/{ "d" => diode, var =>/'
  's/area(#{var})/area(d) > 0.16 ? 0 : &/'
  "s|^ *script_dir = .*|script_dir = '$rule_decks'|"
)
deck=$out/antenna_strict.drc
cp "$kit_deck" "$deck"
for substitution in "${substitutions[@]}"; do
  sed -e "$substitution" "$deck" > "$deck.next"
  cmp -s "$deck" "$deck.next" && fail "the substitution $substitution changed nothing in $kit_deck"
  mv "$deck.next" "$deck"
done
grep -q '\$threads' "$deck" || fail "the deck $kit_deck has no threads switch, so its run can't be held to $threads threads"

# run
# the top takes over half an hour, so the limit is generous
lyrdb=$out/antenna_strict.lyrdb
echo "antenna_strict: $level from $gds, $threads threads, log $out/klayout.log" | tee -a "$report"
started=$SECONDS
timeout "${TIMEOUT:-7200}" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$level" -rd report="$lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
echo "antenna_strict: klayout exit $status after $((SECONDS - started)) s" | tee -a "$report"
[ $status -eq 124 ] && fail "klayout ran past its time limit ($out/klayout.log)"
[ $status -eq 0 ] || { grep -m 3 ERROR "$out/klayout.log"; fail "klayout stopped with exit $status ($out/klayout.log)"; }
if grep -q "^ERROR" "$out/klayout.log"; then
  grep -m 3 "^ERROR" "$out/klayout.log"
  fail "klayout reported an error with exit 0 ($out/klayout.log)"
fi
[ -s "$lyrdb" ] || fail "no report $lyrdb"

# judgement
# every marker is a miss, and a ratio marker is one gate shape of a net at one
# layer. the deck puts each ratio on its marker, and an Ant.b marker (cumulative
# metal over gate area, limit 200) at 220 or less is counted apart, as the
# closing notes of the sign-off command allow (section "ihp-sg13g2"). via,
# poly, contact and diode markers have no allowance
python3 - "$lyrdb" "$level" <<'EOF' | tee -a "$report"
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

ALLOWANCE = 220.0
lyrdb, level = sys.argv[1:]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
judged = {f"Ant.{rule}_{metal}": ratio for metal, ratio in zip(METALS, METAL_SUMS) for rule in "be"}
judged.update({f"Ant.{rule}_{via}": ratio for via, ratio in zip(VIAS, VIA_SUMS) for rule in "df"})
expected = set(judged) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def fail(reason):
    print(f"ANTENNA FAIL {reason}")
    sys.exit(1)


try:
    root = ElementTree.parse(lyrdb).getroot()
except (ElementTree.ParseError, OSError) as error:
    fail(f"can't parse {lyrdb}: {error}")
if root.tag != "report-database" or root.findtext("top-cell") != level:
    fail(f"{lyrdb} is not a report of {level}")
limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    if name is None:
        continue
    found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
    limits[name.strip("'")] = f"{float(found.group(1)):g}" if found else "-"
missing = sorted(expected - set(limits))
if missing:
    fail(f"the report lacks the rules {' '.join(missing)}")

markers = collections.Counter()
within = collections.Counter()
cells = collections.Counter()
worst = collections.defaultdict(float)
worst_marker = None
misses = 0
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or "?"
    values = {}
    shape = "?"
    for value in item.iter("value"):
        text = (value.text or "").strip()
        found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon: "):
            points = [float(number) for number in re.findall(r"-?[0-9.]+", text)]
            shape = f"({min(points[0::2]):g},{min(points[1::2]):g};{max(points[0::2]):g},{max(points[1::2]):g})"
    markers[rule] += 1
    cells[cell] += 1
    ratio = values.get(judged.get(rule, ""))
    if rule in judged and ratio is None:
        fail(f"a {rule} marker in {cell} carries no {judged[rule]}")
    if ratio is not None:
        worst[rule] = max(worst[rule], ratio)
        if worst_marker is None or ratio > worst_marker[0]:
            worst_marker = (ratio, rule, cell, shape)
    if rule.startswith("Ant.b_") and ratio <= ALLOWANCE:
        within[rule] += 1
    else:
        misses += 1

total = sum(markers.values())
if markers:
    print(f"{'rule':<16} {'limit':>8} {'markers':>8} {'<= 220':>8} {'worst':>10}")
for rule in sorted(markers):
    ratio = f"{worst[rule]:.1f}" if rule in worst else "-"
    print(f"{rule:<16} {limits.get(rule, '?'):>8} {markers[rule]:>8} {within[rule]:>8} {ratio:>10}")
if cells:
    counts = ", ".join(f"{cell} {count}" for cell, count in cells.most_common())
    print(f"markers by cell, each standing for all placements of its cell: {counts}")
if worst_marker:
    ratio, rule, cell, shape = worst_marker
    print(f"worst ratio {ratio:.1f} ({rule}) at gate {shape} in cell {cell}")
    worst_text = f", worst ratio {ratio:.1f} ({rule})"
else:
    worst_text = ""
summary = f"{total} markers, {misses} misses, {total - misses} within the 220 allowance{worst_text}"
if misses:
    fail(summary)
print(f"ANTENNA PASS {summary}")
EOF
status=$?
last=$(tail -n 1 "$report")
[ $status -eq 0 ] && [[ $last == "ANTENNA PASS "* ]] && exit 0
[[ $last == "ANTENNA FAIL "* ]] || fail "the report parser stopped with exit $status"
exit 1
