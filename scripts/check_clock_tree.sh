#!/bin/bash
# Usage: check_clock_tree.sh LEVEL STAGE; SLOW_CORNER_LIBS, FAST_CORNER_LIBS, SDC_DIR and RC_TCL from make,
# PANEL_SLOW_LIB and PANEL_FAST_LIB (the partition's Liberty views) at the top,
# CLOCK_TREE_DATABASES in place of build/flow, which also holds the routed stages' SPEF
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level: bse_panel or bse_top}
stage=${2:?stage}
out=build/checks/clock_tree/$level
period_ps=1017
match_limit_ps=${CLOCK_MATCH_LIMIT_PS:-51}
failed=0

fail() {
  echo "clock_tree_$level: $1"
  echo "CHECK ${level}_clock_tree - - FAIL"
  exit 1
}

case $stage in
  5_place|4_scan|3_pdn|2_floorplan) fail "$stage comes before the clock tree" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# One session for each level and corner, as sign-off times them
run_corner() {
  local of=$1
  local corner=$2
  local libs=$3
  local database=${CLOCK_TREE_DATABASES:-build/flow}/$of/$stage.odb
  [ -s "$database" ] || fail "no database $database"

  # Routed stages are read with their own extraction, earlier ones with placement parasitics
  local spef=""
  case $stage in
    7_route|final|eco|b0_final)
      spef=${CLOCK_TREE_DATABASES:-build/flow}/$of/$stage.spef
      [ -s "$spef" ] || fail "no parasitics $spef for the routed database"
      ;;
  esac
  env LEVEL=$of CORNER=$corner CHECK_DB=$database CORNER_LIBS="$libs" SDC_FUNC=$SDC_DIR/$of.func.sdc \
    RC_TCL=$RC_TCL SPEF="$spef" openroad -exit -no_splash -threads 1 scripts/check_clock_tree.tcl \
    > $out/$of.$corner.log 2>&1
  local status=$?
  grep -E '^(ARRIVAL|BLOCKPIN|CHECK|no clock)|skew$' $out/$of.$corner.log
  grep -q "^ARRIVAL $of $corner " $out/$of.$corner.log || fail "no arrivals for $of at $corner, see $out/$of.$corner.log"
  [ $status -eq 0 ] || failed=1
}

# The top reads the partition's Liberty view, as its flow does, so that the panels' clock pins carry their load
for corner in ss ff; do
  if [ $corner = ss ]; then libs=$SLOW_CORNER_LIBS; else libs=$FAST_CORNER_LIBS; fi
  run_corner bse_panel $corner "$libs"
  if [ "$level" = bse_top ]; then
    if [ $corner = ss ]; then panel_lib=${PANEL_SLOW_LIB:-}; else panel_lib=${PANEL_FAST_LIB:-}; fi
    [ -s "$panel_lib" ] || fail "no Liberty view '$panel_lib' of the partition at $corner"
    run_corner bse_top $corner "$libs $panel_lib"
  fi
done

# MATCH AT THE TOP
# A panel's registers see the top's arrival at its clock pin plus the panel's own insertion delay; the top's
# registers should see the same, within the allowance that sign-off gives port registers on ASAP7
if [ "$level" = bse_top ]; then
  for corner in ss ff; do
    panel_mean=$(awk -v c=$corner '$1 == "ARRIVAL" && $2 == "bse_panel" && $3 == c { print $9 }' $out/bse_panel.$corner.log)
    top_mean=$(awk -v c=$corner '$1 == "ARRIVAL" && $2 == "bse_top" && $3 == c { print $9 }' $out/bse_top.$corner.log)
    pins=$(awk -v c=$corner '$1 == "BLOCKPIN" && $2 == c { print $3, $4 }' $out/bse_top.$corner.log)
    [ -n "$pins" ] || fail "no panel clock pins found at the top"
    [ "$(echo "$pins" | wc -l)" -eq 4 ] || fail "expected four panels at the top, found: $pins"
    [ -n "$panel_mean" ] && [ -n "$top_mean" ] || fail "no mean arrival at $corner"
    lines=$(echo "$pins" | awk -v corner=$corner -v panel="$panel_mean" -v top="$top_mean" '
      { difference = $2 + panel - top
        printf "MATCH %s %s pin %.1f + insertion %.1f = %.1f ps, top registers %.1f ps, difference %+.1f ps\n",
               corner, $1, $2, panel, $2 + panel, top, difference
        if (difference < 0) difference = -difference
        if (difference > worst) worst = difference }
      END { printf "WORST %.1f\n", worst }')
    echo "$lines" | grep '^MATCH'
    worst=$(echo "$lines" | awk '$1 == "WORST" { print $2 }')
    if awk -v w="$worst" -v l="$match_limit_ps" 'BEGIN { exit !(w <= l) }'; then
      echo "CHECK bse_top_panel_clock_match_$corner $worst $match_limit_ps PASS"
    else
      echo "CHECK bse_top_panel_clock_match_$corner $worst $match_limit_ps FAIL"
      failed=1
    fi
  done
fi

exit $failed
