#!/usr/bin/env bash
# Flat timing of the top with every partition copy linked in, in one session for each
# mode and corner, as sign-off's own timing runs, so that each port delay refers to the
# register nearest the mean clock arrival at that corner: setup, hold, recovery and
# removal at both corners. Inputs are sign-off's final netlist and parasitics
# of each level (build/signoff/LEVEL/layout/final.v, and parasitics/CORNER.spef named
# after the kit's corner), with BINS=128 those of build/128/signoff/LEVEL_128. Where one
# is missing, the flow's latest database and SPEF stand in, the figures are still
# printed, and the run fails.
# usage: flat_timing.sh, with SIGNOFF_DIR and FLOW_DIR to read the inputs from elsewhere
set -u -o pipefail
cd "$(dirname "$0")/.."

top=upstream_shaper
partition=port_scheduler
instances="u_port0 u_port1 u_port2 u_port3"
build_root=${BUILD_ROOT:-build}
variant=${VARIANT:-}
signoff_dir=${SIGNOFF_DIR:-$build_root/signoff}
flow_dir=${FLOW_DIR:-$build_root}
out=${OUT:-$build_root/flat_timing}
rm -rf "$out"
mkdir -p "$out"
missing=()

# netlist of a level: sign-off's, else written from the flow's latest database
netlist() {
  local level=$1 final=$signoff_dir/$1$variant/layout/final.v stage
  if [ -f "$final" ]; then
    echo "$final"
    return
  fi
  missing+=("$final")
  for stage in 6_final 6_3_global_route 6_2_cts 6_1_stitch 5_place; do
    if [ -f "$flow_dir/$level/$stage.odb" ]; then
      DATABASE=$flow_dir/$level/$stage.odb NETLIST=$out/$level.v BLOCKS=/dev/null \
        openroad -no_init -no_splash -exit scripts/write_netlist.tcl > "$out/netlist_$level.log" 2>&1 || return 1
      echo "stand-in $flow_dir/$level/$stage.odb" >> "$out/inputs.txt"
      echo "$out/$level.v"
      return
    fi
  done
  return 1
}

# sign-off names its parasitics after the kit's corners
corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m40C ;;
  esac
}

# parasitics of a level and corner: sign-off's, else the flow's one extraction
parasitics() {
  local level=$1 corner=$2 spef=$signoff_dir/$1$variant/parasitics/$(corner_name $2).spef
  if [ -f "$spef" ]; then
    echo "$spef"
    return
  fi
  missing+=("$spef")
  if [ -f "$flow_dir/$level/6_final.spef" ]; then
    echo "stand-in $flow_dir/$level/6_final.spef at the $corner corner" >> "$out/inputs.txt"
    echo "$flow_dir/$level/6_final.spef"
  fi
}

: > "$out/inputs.txt"
if [ -n "$variant" ]; then
  echo "flat_timing: setting BINS=${BINS:-?}, sign-off of $top$variant and $partition$variant in $signoff_dir"
fi
top_netlist=$(netlist $top) || { echo "flat_timing: FAIL, no netlist of $top in $signoff_dir or $flow_dir"; exit 1; }
partition_netlist=$(netlist $partition) \
  || { echo "flat_timing: FAIL, no netlist of $partition in $signoff_dir or $flow_dir"; exit 1; }
# command substitution runs in a subshell, so the lists are taken again here
missing=()
[ -f "$signoff_dir/$top$variant/layout/final.v" ] || missing+=("$signoff_dir/$top$variant/layout/final.v")
[ -f "$signoff_dir/$partition$variant/layout/final.v" ] || missing+=("$signoff_dir/$partition$variant/layout/final.v")
export TOP_SPEF_SLOW PARTITION_SPEF_SLOW TOP_SPEF_FAST PARTITION_SPEF_FAST
for corner in slow fast; do
  for level in $top $partition; do
    spef=$(parasitics $level $corner)
    spef_file=$signoff_dir/$level$variant/parasitics/$(corner_name $corner).spef
    [ -f "$spef_file" ] || missing+=("$spef_file")
    name=$([ $level = $top ] && echo TOP || echo PARTITION)_SPEF_${corner^^}
    printf -v "$name" '%s' "$spef"
  done
done
memories=$(grep -ohE '^\s*RM_IHPSG13_\w+' "$top_netlist" "$partition_netlist" | sort -u | tr -s ' \n' ' ')
echo "flat_timing: $top_netlist with $partition_netlist in $instances"
cat "$out/inputs.txt"

# one session for each mode and corner
# a session with both corners would pick one reference register for both, the
# one least far from the mean at either, and at the fast corner that register
# can sit well off the fast mean, which moves every port delay by the offset
sessions=()
for mode in func shift capture; do
  for corner in slow fast; do
    sessions+=("${mode}_$corner")
    MODE=$mode CORNER=$corner OUT=$out/${mode}_$corner.tsv TOP=$top PARTITION=$partition INSTANCES=$instances \
      MEMORIES=$memories TOP_NETLIST=$top_netlist PARTITION_NETLIST=$partition_netlist \
      timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 &
  done
done
wait
status=0
for session in "${sessions[@]}"; do
  grep -E '^FLAT|^Error' "$out/$session.log" | sed "s/^/$session: /" | head -8
  if [ ! -s "$out/$session.tsv" ]; then
    echo "flat_timing: session $session gave no figures ($out/$session.log)"
    status=1
  fi
done

printf '%-8s %-5s %-14s %-10s %9s  %s\n' mode corner check clock slack_ns endpoint
for session in "${sessions[@]}"; do
  cat "$out/$session.tsv" 2>/dev/null
done
negative=$(cat "$out"/*.tsv 2>/dev/null | awk '$5 < 0' | wc -l)
[ "$negative" -eq 0 ] || { echo "flat_timing: $negative checks with negative slack"; status=1; }
for file in "${missing[@]}"; do
  echo "flat_timing: missing $file"
  status=1
done
echo "flat_timing: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
