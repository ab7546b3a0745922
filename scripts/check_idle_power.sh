#!/bin/bash
# Usage: check_idle_power.sh LEVEL STAGE; SLOW_CORNER_LIBS, SDC_DIR and RC_TCL from make.
# IDLE_POWER_DATABASE takes another database of the level, IDLE_POWER_LIMIT another limit.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level: bse_panel or bse_top}
stage=${2:?stage}
name=${level}_idle_power
limit=${IDLE_POWER_LIMIT:-0.15}
coverage_limit=0.95
# A0 and B0 keep their figures apart, so that the design's figure pairs the levels of one revision
revision=$([ "$stage" = b0_final ] && echo b0 || echo a0)
out=build/checks/idle_power/$revision/$level${IDLE_POWER_DATABASE:+_given}
workload="+test=workload +lag +period=35072 +full +figures +junk=0 +table_words=48 +period_ns=1.017"
verilate="verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module power_window_tb"

fail() {
  echo "$name: $1"
  echo "CHECK $name - $limit FAIL"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# DATABASE
# The flow may rewrite its database during the run, so the netlist and the power analysis read one copy
database=${IDLE_POWER_DATABASE:-build/flow/$level/$stage.odb}
[ -s "$database" ] || fail "no database $database"
cp "$database" $out/design.odb
printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL* DECAP*} %s\n' $out/design.odb $out/netlist.v \
  > $out/write_netlist.tcl
openroad -exit -no_splash -threads 1 $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
  || fail "could not write the netlist, see $out/write_netlist.log"

# A routed stage is read with its own extraction, an earlier one with placement parasitics
spef=${SPEF:-}
case $stage in
  7_route|final|eco)
    if [ -z "$spef" ]; then
      spef=build/flow/$level/$stage.spef
    fi
    ;;
esac
if [ -n "$spef" ]; then
  [ -s "$spef" ] || fail "no parasitics $spef"
  cp "$spef" $out/design.spef
  spef=$out/design.spef
fi

# WINDOWS
# The RTL run gives the windows; the netlist run below must give the same ones
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"
bench_files="tb/bse_tb_source.sv tb/bse_tb.sv"
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$verilate -Mdir $out/rtl -o sim scripts/power_window_tb.sv $rtl_files rtl/models/*.v $bench_files $kit_seq \
  > $out/rtl_build.log 2>&1 || fail "the RTL bench does not build, see $out/rtl_build.log"
$out/rtl/sim $workload > $out/rtl_run.log 2>&1
grep -q '^BENCH PASS$' $out/rtl_run.log || fail "the workload run fails on the RTL, see $out/rtl_run.log"
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2"
}
for edge in full_start full_end idle_start idle_end; do
  value=$(figure ${edge}_ns $out/rtl_run.log)
  [ -n "$value" ] || fail "no ${edge}_ns figure in $out/rtl_run.log"
  declare "${edge}=$value"
done
echo "windows from the RTL run: full $full_start to $full_end ns, idle $idle_start to $idle_end ns"

# NETLIST SIMULATION
# Underscore names are traced too, since most of the netlist's nets have them
cells=$(scripts/cell_models.sh build/checks/cells functional) || fail "no cell models"
if [ "$level" = bse_panel ]; then
  rtl_rest=$(echo $rtl_files | tr ' ' '\n' | grep -v '^rtl/bse_panel.sv$')
  scope="power_window_tb/bench/dut/u_panel0"
  define=""
  optimize=""
else
  rtl_rest=$(echo $rtl_files | tr ' ' '\n' | grep -v '^rtl/bse_top.sv$')
  scope="power_window_tb/bench/dut"
  define="+define+ACTIVITY_OF_TOP"
  # Gate optimization stays off for the top's netlist. With it, Verilator leaves a trace activity flag of
  # the bench's forked APB access outside every function, and descoping then crashes.
  optimize="-fno-gate"
fi
# Variable localization stops with an internal error on the bench once the top is a netlist
$verilate --trace-saif --trace-underscore -fno-localize $optimize $define -Mdir $out/netlist -o sim scripts/power_window_tb.sv \
  $rtl_rest $out/netlist.v rtl/models/*.v $bench_files $cells > $out/netlist_build.log 2>&1 \
  || fail "the netlist bench does not build, see $out/netlist_build.log"

# One run to the end for the figures, and one for each window, side by side
$out/netlist/sim $workload > $out/netlist_run.log 2>&1 &
figures_run=$!
$out/netlist/sim $workload +window_start_ns=$full_start +window_end_ns=$full_end +activity_file=$out/full.saif \
  > $out/full_run.log 2>&1 &
full_run=$!
$out/netlist/sim $workload +window_start_ns=$idle_start +window_end_ns=$idle_end +activity_file=$out/idle.saif \
  > $out/idle_run.log 2>&1 &
idle_run=$!
wait $figures_run $full_run $idle_run
grep -q '^BENCH PASS$' $out/netlist_run.log || fail "the workload run fails on the netlist, see $out/netlist_run.log"
for edge in full_start full_end idle_start idle_end; do
  [ "$(figure ${edge}_ns $out/netlist_run.log)" = "${!edge}" ] \
    || fail "the netlist run gives another ${edge}_ns than the RTL run"
done
for window in full idle; do
  grep -q "^WINDOW end .*, bench failures 0$" $out/${window}_run.log \
    || fail "the $window window run did not end cleanly, see $out/${window}_run.log"
  [ -s $out/$window.saif ] || fail "no activity file for the $window window"
done

# The activity file counts from the dump's start but gives the run's end as its duration
sed -i "s/^(DURATION [0-9]*)$/(DURATION $(( (full_end - full_start) * 1000 )))/" $out/full.saif
sed -i "s/^(DURATION [0-9]*)$/(DURATION $(( (idle_end - idle_start) * 1000 )))/" $out/idle.saif
grep -q '^(TIMESCALE 1ps)$' $out/full.saif || fail "the activity file's time unit is not 1 ps"

# POWER AT SS
for window in full idle; do
  env LEVEL=$level WINDOW=$window OUT=$out CHECK_DB=$out/design.odb CORNER_LIBS="$SLOW_CORNER_LIBS" \
    SDC_FUNC=$SDC_DIR/$level.func.sdc RC_TCL=$RC_TCL SPEF="$spef" SAIF_SCOPE="$scope" \
    ACTIVITY_FILE=$out/$window.saif openroad -exit -no_splash -threads 1 scripts/check_idle_power.tcl \
    > $out/$window.power.log 2>&1 &
done
wait
for window in full idle; do
  grep -E '^(ANNOTATED|POWER)' $out/$window.power.log
  grep -q "^POWER $level $window " $out/$window.power.log || fail "no power for the $window window, see $out/$window.power.log"
  coverage=$(awk -v w=$window '$1 == "ANNOTATED" && $3 == w { print $4 }' $out/$window.power.log)
  awk -v c="$coverage" -v l=$coverage_limit 'BEGIN { exit !(c >= l) }' \
    || fail "only $coverage of the pins took their activity from the $window window's simulation"
done
full_mw=$(awk '$1 == "POWER" { print $5 }' $out/full.power.log)
idle_mw=$(awk '$1 == "POWER" { print $5 }' $out/idle.power.log)
ratio=$(awk -v i="$idle_mw" -v f="$full_mw" 'BEGIN { if (f > 0) printf "%.4f", i / f; else print "-" }')
[ "$ratio" != "-" ] || fail "no power in the full-load window"
echo "standard-cell power: full load $full_mw mW, idle $idle_mw mW"
echo "FIGURE ${level}_idle_power_ratio $ratio"

# THE DESIGN'S FIGURE
# Four partitions and the top together; the other level's figures come from its own latest run of the same
# revision
name=design_idle_power_ratio
if [ "$level" = bse_panel ]; then
  other=bse_top
else
  other=bse_panel
fi
other_out=build/checks/idle_power/$revision/$other
if [ ! -s $other_out/full.power.log ] || [ ! -s $other_out/idle.power.log ]; then
  if [ "$level" = bse_panel ]; then
    echo "the design's figure comes with the top's run, which has no figures in $other_out yet"
    exit 0
  fi
  fail "no figures of the partition's run in $other_out"
fi
other_full=$(awk -v l=$other '$1 == "POWER" && $2 == l && $3 == "full" { print $5 }' $other_out/full.power.log)
other_idle=$(awk -v l=$other '$1 == "POWER" && $2 == l && $3 == "idle" { print $5 }' $other_out/idle.power.log)
[ -n "$other_full" ] && [ -n "$other_idle" ] || fail "no POWER lines in $other_out"
if [ "$level" = bse_panel ]; then
  panel_full=$full_mw panel_idle=$idle_mw top_full=$other_full top_idle=$other_idle
else
  panel_full=$other_full panel_idle=$other_idle top_full=$full_mw top_idle=$idle_mw
fi
design=$(awk -v pf=$panel_full -v pi=$panel_idle -v tf=$top_full -v ti=$top_idle \
  'BEGIN { printf "%.4f", (4 * pi + ti) / (4 * pf + tf) }')
echo "design: four partitions at $panel_idle of $panel_full mW, the top at $top_idle of $top_full mW"
if awk -v r="$design" -v l="$limit" 'BEGIN { exit !(r <= l) }'; then
  echo "CHECK $name $design $limit PASS"
else
  echo "CHECK $name $design $limit FAIL"
  exit 1
fi
