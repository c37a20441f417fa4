#!/usr/bin/env bash
# usage: handoff_broken_views.sh GOOD_VIEWS OUT
set -u -o pipefail
cd "$(dirname "$0")/../.."

good=$1
out=$2
level=port_scheduler
rm -rf "$out"
mkdir -p "$out"
for file in "$good"/$level*; do
  ln -s "$(realpath "$file")" "$out/"
done

# the stock abstract, whose one Metal5 obstruction covers every reserved track
rm "$out/$level.lef"
python3 - "$good/$level.lef" "$out/$level.lef" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
stock = f"    LAYER Metal5 ;\n     RECT 0 0 {size.group(1)} {size.group(2)} ;\n"
open(sys.argv[2], "w").write(re.sub(r"    LAYER Metal5 DESIGNRULEWIDTH[^\n]*\n(     RECT[^\n]*\n)+", stock, text))
EOF

# a fast model written with the slow corner loaded
rm "$out/${level}_fast.lib"
sed 's/library ("*'$level'_slow"*)/library ('$level'_fast)/' "$good/${level}_slow.lib" > "$out/${level}_fast.lib"

# functional constraints that still source the helper, and input delays 0.3 ns late
rm "$out/$level.func.sdc"
{
  echo "source /opt/signoff/sdc.tcl"
  awk '$1 == "set_input_delay" && $3 == "-clock" && / -max / {$2 = sprintf("%.4f", $2 + 0.3)} {print}' \
    "$good/$level.func.sdc"
} > "$out/$level.func.sdc"

python3 scripts/handoff_check.py $level "$out" --only lef,liberty,sdc --modes func 2>&1 \
  | grep -v -e swig -e 'dbBox::getBox' -e '^$' > "$out/readback.txt"
status=$?
cat "$out/readback.txt"

failed=0
for expected in lef/reserved_tracks liberty/corners sdc/func/standalone sdc/func/slow; do
  if grep -q "^FAIL  $expected " "$out/readback.txt"; then
    echo "PASS $expected: failed as expected"
  else
    echo "FAIL $expected: did not fail on the broken view"
    failed=$((failed + 1))
  fi
done
if [ $status -eq 0 ]; then
  echo "FAIL the check exited 0 on broken views"
  failed=$((failed + 1))
fi
[ $failed -eq 0 ]
