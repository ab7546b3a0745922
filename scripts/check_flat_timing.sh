#!/bin/bash
# Usage: check_flat_timing.sh [SIGNOFF_OUT]; SLOW_CORNER_LIBS, FAST_CORNER_LIBS and SDC_DIR from make.
# FLAT_NETLISTS=DIR takes DIR/bse_top.v and DIR/bse_panel.v with no parasitics, for a run before routing.
# REVISION=B0 reads the B0 sign-off runs (bse_top_b0, bse_panel_b0) and adds the B0 rules (SDC_B0) to each mode's
# constraints.
set -uo pipefail
cd "$(dirname "$0")/.."

signoff_out=${1:-build/signoff}
revision=${REVISION:-A0}
case $revision in
  A0) suffix=""; extra_sdc="" ;;
  B0) suffix=_b0; extra_sdc=${SDC_B0:-flow/constraints/b0.sdc} ;;
  *) echo "flat_timing: no revision $revision"; echo "CHECK flat_timing - - FAIL"; exit 1 ;;
esac
out=build/checks/flat_timing$suffix
failed=0

fail() {
  echo "flat_timing$suffix: $1"
  echo "CHECK flat_timing$suffix - - FAIL"
  exit 1
}
[ -z "$extra_sdc" ] || [ -s "$extra_sdc" ] || fail "no B0 constraints $extra_sdc"

rm -rf "$out"
mkdir -p "$out"

# The parasitics file of a level at a corner, named by the corner's speed
spef_of() {
  local level=$1
  local speed=$2
  ls "$signoff_out/$level$suffix/parasitics/"*.spef 2>/dev/null | grep -i -E "$speed" | head -1
}

if [ -n "${FLAT_NETLISTS:-}" ]; then
  top_netlist=$FLAT_NETLISTS/bse_top.v
  panel_netlist=$FLAT_NETLISTS/bse_panel.v
else
  top_netlist=$signoff_out/bse_top$suffix/layout/final.v
  panel_netlist=$signoff_out/bse_panel$suffix/layout/final.v
fi
[ -s "$top_netlist" ] || fail "no top netlist $top_netlist"
[ -s "$panel_netlist" ] || fail "no panel netlist $panel_netlist"

for mode in func shift; do
  for corner in ss ff; do
    if [ $corner = ss ]; then libs=$SLOW_CORNER_LIBS; speed='ss|slow'; else libs=$FAST_CORNER_LIBS; speed='ff|fast'; fi
    top_spef=""
    panel_spef=""
    if [ -z "${FLAT_NETLISTS:-}" ]; then
      top_spef=$(spef_of bse_top "$speed")
      panel_spef=$(spef_of bse_panel "$speed")
      [ -n "$top_spef" ] && [ -n "$panel_spef" ] || fail "no $corner parasitics under $signoff_out"
    fi
    log=$out/$mode.$corner.log
    env MODE=$mode CORNER=$corner CORNER_LIBS="$libs" SDC=$SDC_DIR/bse_top.$mode.sdc SDC_EXTRA="$extra_sdc" NAME_SUFFIX="$suffix" \
      TOP_NETLIST=$top_netlist PANEL_NETLIST=$panel_netlist TOP_SPEF="$top_spef" PANEL_SPEF="$panel_spef" \
      timeout 3600 sta -no_init -exit scripts/check_flat_timing.tcl > $log 2>&1
    status=$?
    grep -E '^(CHECK|flat_)' $log
    grep -q "^CHECK flat${suffix}_${mode}_${corner}_hold " $log || fail "the $mode run at $corner gave no slack, see $log"
    [ $status -eq 0 ] || failed=1
  done
done
exit $failed
