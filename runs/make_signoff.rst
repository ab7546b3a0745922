Sign-off from a clean checkout
==============================

M1: ``make signoff`` on 78ee32e
-------------------------------

A fresh clone of 78ee32e, with ``build/`` linked to an empty folder, ran::

    make signoff THREADS=10 SIGNOFF_FLAGS=--record

Both levels were built from synthesis to GDS, then judged by ``signoff run``
and by the project's own checks, all in one run. The clone had no
copy of the locked limits beside it, so sign-off's lock check read N/A
there; the lock is compared in the working tree and by CI.

=================================== ============== ==========================
Step                                Wall time      Result
=================================== ============== ==========================
Partition, synthesis to views       1 h 37 min     the same design as P10
Top, synthesis to GDS               1 h 39 min     route at 0, finish at 0
Partition's sign-off run            11.6 min       SIGNOFF PASS, 26 passed
Top's sign-off run                  58 min         SIGNOFF FAIL, 25 passed
Own checks and flat timing          63 min         all pass but the top's
                                                   idle power (see below)
=================================== ============== ==========================

The partition came out the same as P10, which was built from the same
inputs at the same thread count: its ECO netlist has the same checksum, and
its stage summaries are equal line for line. Only the GDS header's date
differs. The top's tree stage gave the same lines as T14's (19 far-load
repeaters, 6 root delay buffers, top registers at 493.8 ps against 490.1 ps).
The top's detailed route reached zero violations in seven passes, and the
finish stage's incremental route reached zero as well. The ECO stage found
nothing to swap.

The stage summaries of the top's ECO database:

================================= ==========================================
Figure                            Top (M1)
================================= ==========================================
Setup at SS                       +21.0 ps
Hold at SS and FF                 +15.6 and +8.3 ps
Worst register clock-pin slew, SS 47.7 ps
Cells, cell area                  42,480, 5,356.9 um2
SLVT share of cells               6.2%
Hold buffers                      4,551, 8.59% of cell area
================================= ==========================================

Sign-off
~~~~~~~~

The partition's run::

    SIGNOFF PASS bse_panel: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal S14's: setup +19.1 ps at SS, hold +1.3 ps at FF,
clock-pin slew 40.7 ps at TT, IR drop 0.098%, 39.12 mW.

The top's run::

    SIGNOFF FAIL bse_top (not signed off): 25 passed; failed: electrical; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row bse_top:electrical:slew/*: remove the row
    OPEN  power        run error power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    OPEN  ir           (the same)
    PASS  levels       1 of 1 items passed

Every slew item passes: the far-load repeaters of the tree stage (review
R41) took the gather leaf inputs under the limit, and the only electrical
failure is the pending row that now has nothing under it. The row is
removed. Slack passes in both modes at every corner: setup +28.3 ps at SS,
hold +8.3 ps at FF, clock-pin slew 36.3 ps. drc, lvs, routing, clocks and
levels pass. Power and IR stay open on the locked macro power limit, as in
S10.

Own checks
~~~~~~~~~~

The whole command took 5 h 28 min and ended with make's error, because the
top's idle power check failed: its netlist bench stopped Verilator, as it had
on R1 (the check's fix, d86b22c, came after 78ee32e). That failure also kept
make from running the top's clock check; ``make signoff`` now runs the own
checks with ``-k``, and the clock check ran alone afterwards on M1's
databases. Every other own check passes, flat timing across both levels
included (runs/own_checks.rst).


The top judged again
~~~~~~~~~~~~~~~~~~~~

With the empty electrical row removed from signoff/pending, the top's
sign-off ran again on M1's layout, in the same clone brought to 2ad7391
(``signoff run signoff/bse_top.toml -j 8 --record --out
build/signoff/bse_top_m1b``; the build was left as M1 made it)::

    PASS  electrical   13 of 13 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN bse_top (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Everything that fails is on the pending list: the power and IR runs, which
stop on the locked macro power limit.


M2: ``make signoff`` on 1676f7e
-------------------------------

A fresh clone of 1676f7e, with ``build/`` linked to an empty folder and the
locked limits beside it, ran::

    make signoff THREADS=10 SIDE_THREADS=4 SIGNOFF_FLAGS=--record

The target now judges the partition (its sign-off run and own checks, on four
threads) while the top builds, and runs the top's own checks beside its
sign-off run. Other jobs shared the machine: a B0 ECO trial of up to 17 GB and
three threads, and the hand-off build.

=================================== ============== ==========================
Step                                Wall time      Result
=================================== ============== ==========================
Partition, synthesis to views       2 h 08 min     the same netlist as P11
Top, synthesis to GDS               1 h 36 min     route at 0, finish's
                                                   incremental route at 0
Partition's sign-off and checks     beside the     SIGNOFF PASS, 28 passed;
                                    top's build    one check ran too early
Top's sign-off run                  1 h 03 min     SIGNOFF FAIL, 28 passed,
                                                   failed on port skew
Top's own checks                    beside the     all pass, the design's
                                    top's sign-off idle figure 0.1350
Flat timing across both levels      9 min          passes in both modes at
                                                   SS and FF
Whole command                       4 h 58 min     make's error (see below)
=================================== ============== ==========================

The partition's final database has the same netlist as P10's, and its ECO
netlist the same checksum as P11's; the ECO stage swapped 25,888 logic cells
one threshold flavour slower. The top's incremental route in the finish stage
reached zero violations without the full reroute that T15 and the partition
needed.

Sign-off
~~~~~~~~

The partition's run::

    SIGNOFF PASS bse_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.4 ps at SS, hold +1.3 ps at FF, clock-pin slew 40.7 ps at TT, IR
drop 0.098%, 38.90 mW.

The top's run::

    SIGNOFF FAIL bse_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.061028 ns (at most 0.05085), sel_data[9]$_DFFE_PP_/CLK at 0.539, mean 0.4779; 86 of 271 port registers over

Everything else passes: setup +7.2 ps at SS, hold +10.0 ps at FF, clock-pin
slew 37.2 ps, IR drop 1.06% against 2.0% (power and IR now run, with the
top's macro power naming the selection tables only), drc, lvs, routing,
levels and the die-area goal. M1 had read 30.3 ps of port skew at the same
point. The late port registers are the output stages': the sel stage's
clock gate hangs on a leaf buffer behind two far-load repeaters, about 70 ps
at SS. Once the tree builder's trunk delays were taken out for idle power,
nothing lifted the other register groups toward these late ones, since the
balancing step only delays early groups. The miss stands in signoff/pending
and in review R46. A fix needs the tree stage and a new top run, which this
session could not fit. lock and goals now pass in the clone too, since the
locked limits stand beside it and the outline meets the die-area goal
(19,004.9 um2 against 19,005).

Own checks
~~~~~~~~~~

=================================== =================================== ======
Check                               Figure                              State
=================================== =================================== ======
partition utilization               0.527 (0.53 +- 0.01)                pass
partition SLVT share                1.45% (at most 32%)                 pass
partition hold buffers              6.60% of cell area (under 10%)      pass
partition scan shift                8 chains, 0 wrong                   pass
partition clock arrivals, SS, FF    within the tree                     pass
top SLVT share                      0.76%                               pass
top hold buffers                    3.11% of cell area                  pass
top scan shift                      37 chains, 0 wrong                  pass
top clock arrivals, SS, FF          within their trees                  pass
partition against top, SS and FF    7.0 and 21.3 ps apart (at most 51)  pass
four-state reset, RTL and panel     0 unknown control outputs           pass
four-state reset, both netlists     0 unknown (top's checks)            pass
idle power, the design              0.1350 (at most 0.15)               pass
=================================== =================================== ======

The partition's checks ran the four-state reset check on both levels'
netlists before the top's netlist existed, and it failed for that
(``no top netlist build/flow/bse_top/eco.v``). The top's checks ran the same
check once both netlists stood, and it passed. The check now runs with the
top's checks only (commit after 1676f7e). The idle power lines::

    POWER bse_panel idle cells_mw 1.7095 ... (full 15.9905)
    POWER bse_top full cells_mw 2.7721 sequential_mw 0.7087 combinational_mw 0.4356 clock_mw 1.6278 macro_mw 0.3442
    POWER bse_top idle cells_mw 2.1709 sequential_mw 0.4891 combinational_mw 0.2642 clock_mw 1.4177 macro_mw 0.2578
    FIGURE bse_top_idle_power_ratio 0.7831
    design: four partitions at 1.7095 of 15.9905 mW, the top at 2.1709 of 2.7721 mW
    CHECK design_idle_power_ratio 0.1350 0.15 PASS

Flat timing across both levels, on the sign-off runs' netlists and
parasitics (``make check_flat_timing``)::

    CHECK flat_func_ss_setup 5.2 0 PASS
    CHECK flat_func_ss_hold 14.3 0 PASS
    CHECK flat_func_ff_setup 233.5 0 PASS
    CHECK flat_func_ff_hold 1.3 0 PASS
    CHECK flat_shift_ss_setup 271.7 0 PASS
    CHECK flat_shift_ss_hold 14.3 0 PASS
    CHECK flat_shift_ff_setup 656.5 0 PASS
    CHECK flat_shift_ff_hold 1.3 0 PASS

The worst setup path through a partition pin reads +13.6 ps at SS. The
command ended with make's error, for two reasons: the top's sign-off verdict,
and the partition's netlist reset check that ran before the top's netlist
existed.


M3: ``make signoff`` on 183e596
-------------------------------

A fresh clone of 183e596, with ``build/`` linked to an empty folder and the
locked limits beside it, ran::

    make signoff THREADS=10 SIDE_THREADS=4 SIGNOFF_FLAGS=--record

183e596 adds one step to the top's tree stage (review R46): a clock gate that
stands over 30 um from its leaf buffer is hung on the nearest leaf of the same
free tree. Other jobs shared the machine: the B0 trials B6 to B8 at three to
four threads, and short scratch probes of the router's pin access.

=================================== ============== ==========================
Step                                Wall time      Result
=================================== ============== ==========================
Partition, synthesis to views       1 h 49 min     the same netlist as M2
Top, synthesis to GDS               1 h 38 min     the finish stage's route
                                                   fell back to a full route
Partition's sign-off and checks     beside the     SIGNOFF PASS, 28 passed;
                                    top's build    own checks pass
Top's sign-off run                  59 min         SIGNOFF FAIL, 28 passed:
                                                   only the port-skew row of
                                                   signoff/pending, which
                                                   nothing failed under
Top's own checks                    beside the     all pass, the design's
                                    top's sign-off idle figure 0.1349
=================================== ============== ==========================

The partition's ECO netlist is byte for byte M2's. The top's tree stage gave
the same lines as the scratch trial T20 on M2's placement: 7 gates hung on a
nearer leaf, 666 delay buffers, 7 root delays, setup +8.7 ps after the stage's
repair. The top's finish stage stopped on ``DRT-1231`` at
``u_beam_sorter.out_entry[48]/SE``, a pin of no repaired cell, and routed
every signal net again (review R47); that route ended with no violation.

Sign-off
~~~~~~~~

The partition's run::

    SIGNOFF PASS bse_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.4 ps at SS, hold +1.3 ps at FF, clock-pin slew 40.7 ps at TT, as
M2. The top's run::

    FAIL  clocks       16 of 17 items passed, 3099 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row bse_top:clocks:port_skew/func/SS/clk: remove the row
    SIGNOFF FAIL bse_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Port skew at SS is 17.2 ps against 50.85 ps (M2: 61.0 ps), with no port
register over, and 13.7 and 14.5 ps at TT and FF. Every other check passes:
setup +15.9 ps at SS (M2: +7.2 ps), hold +8.0 ps at FF, clock-pin slew
31.1 ps at TT, IR drop 1.06% on VDD and VSS against 2.0%, 164.5 mW, drc, lvs
and routing. The only failure is the pending row that the fix left with
nothing under it, which sign-off asks to remove.

Own checks
~~~~~~~~~~

=================================== =================================== ======
Check                               Figure                              State
=================================== =================================== ======
partition utilization               0.527 (0.53 +- 0.01)                pass
partition SLVT share                1.45% (at most 32%)                 pass
partition hold buffers              6.60% of cell area (under 10%)      pass
partition scan shift                0 wrong                             pass
partition clock arrivals, SS, FF    within the tree                     pass
top SLVT share                      0.72%                               pass
top hold buffers                    3.46% of cell area (stage summary   pass
                                    2.96%, 1,471 buffers)
top scan shift                      0 wrong                             pass
top clock arrivals, SS, FF          within their trees                  pass
partition against top, SS and FF    15.2 and 17.4 ps apart (at most 51) pass
four-state reset, RTL and panel     0 unknown control outputs           pass
four-state reset, both netlists     0 unknown (top's checks)            pass
idle power, the design              0.1349 (at most 0.15)               pass
=================================== =================================== ======

The idle power lines::

    FIGURE bse_panel_idle_power_ratio 0.1069
    FIGURE bse_top_idle_power_ratio 0.7822
    design: four partitions at 1.7095 of 15.9905 mW, the top at 2.1634 of 2.7659 mW
    CHECK design_idle_power_ratio 0.1349 0.15 PASS

Flat timing across both levels, on the sign-off runs' netlists and
parasitics::

    CHECK flat_func_ss_setup 12.1 0 PASS
    CHECK flat_func_ss_hold 13.5 0 PASS
    CHECK flat_func_ff_setup 230.3 0 PASS
    CHECK flat_func_ff_hold 1.3 0 PASS
    CHECK flat_shift_ss_setup 254.1 0 PASS
    CHECK flat_shift_ss_hold 13.5 0 PASS
    CHECK flat_shift_ff_setup 656.3 0 PASS
    CHECK flat_shift_ff_hold 1.3 0 PASS

The whole command took 4 h 40 min (16:38 to 21:18) and ended with make's
error, for the top's sign-off verdict alone.

The top judged again (M3/S)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the emptied port-skew row removed from signoff/pending (067bc33, that
file alone checked out into the clone; the build was left as M3 made it), the
top's sign-off ran again on M3's layout::

    signoff run signoff/bse_top.toml -j 10 --record --out build/signoff/bse_top_m3b

    PASS  clocks       16 of 16 items passed, 2534 s
    SIGNOFF PASS bse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal M3's first run (setup +15.9 ps at SS, hold +8.0 ps at FF);
runs/signoff.csv holds them. A0 thus signs off at both levels on M3's
layouts, though not yet within one clean ``make signoff``: the next clean run
starts from a commit without the row.

M4: ``make signoff`` on 6e7bbf5, A0 and B0
------------------------------------------

A fresh clone of 6e7bbf5 on a new machine, with ``build/`` linked to an
empty folder and the locked limits beside it, ran::

    make signoff THREADS=10 SIDE_THREADS=4 SIGNOFF_FLAGS=--record

This was the first run of the target that builds and judges B0 beside A0.
Nothing else shared the machine but the hand-off of A0 (2 threads, after
each level's ECO database stood) and the partition's release run (3
threads, after its sign-off run).

=================================== ============== ==========================
Step                                Wall time      Result
=================================== ============== ==========================
Partition, synthesis to views       2 h 57 min     02:30 to 05:27; the finish
                                                   stage's route fell back to
                                                   a full route
Partition's B0 stage (4 threads)    2 h 23 min,    stopped at 07:50 in its
                                    unfinished     fourth route pass
Partition's A0 sign-off run         30 min         SIGNOFF PASS, 28 passed
                                    (07:50-08:20)
Top, synthesis to GDS               2 h 53 min     05:27 to 08:20; the finish
                                                   stage's route fell back to
                                                   a full route
Top's A0 sign-off run (6 threads)   1 h 33 min     SIGNOFF PASS, 29 passed
Top's B0 stage and sign-off run     not run        the partition's B0 stage
                                                   had failed
=================================== ============== ==========================

Both levels came out as in M3. The partition's sign-off figures equal M3's
to the last digit (setup +15.4 ps at SS, hold +1.3 ps at FF, clock-pin slew
40.727 ps at TT, IR drop 0.098%), and the top's final stage summary is M3's
(setup +29.6 ps, hold +20.9 ps at SS and +8.0 ps at FF after the ECO stage).
Each finish stage stopped on ``DRT-1231`` at the pin it stopped on in M3
(the partition at ``u_beam_energy...chain[203]/SE``, the top at
``u_beam_sorter.out_entry[48]/SE``) and routed every signal net again
(review R47): about 30 minutes at the partition and 45 at the top.

The partition's B0 stage
~~~~~~~~~~~~~~~~~~~~~~~~

The side job built the partition's B0 database first, since the top's B0
stage waits for its views, and only then ran the partition's A0 sign-off.
Its edits equal B6's and B8's (22 instances added, 361 resized, 49 moved),
and its pin access was read again before the global route's end (R47), which
took two sessions of 9 minutes. The detailed route then ran without a stop
on ``DRT-1231`` but converged slowly at four threads:

====== ============ =====================
Pass   Wall time    Violations at its end
====== ============ =====================
0      32 min       16,168
1      about 27 min 2,725
2      about 27 min 1,984
3      (stopped)    538 at 90%, 15 min in
====== ============ =====================

At 07:50, 5 h 20 min into the session, the route had not ended, its
touch-up, GDS and views were still to come, and the top's B0 stage and both
B0 sign-off runs after it could not end within the session; the partition's
A0 sign-off still waited behind it. The B0 session was therefore stopped by
hand (``kill``). The make rule took it as a failed B0 stage: the side job went
on to the partition's A0 sign-off and checks, the top skipped its B0 stage
("the partition's B0 stage failed: no top B0"), and both B0 sign-off runs and
B0 checks failed for want of a B0 database. No B0 database was written. The
run's status is therefore a failure, for B0 alone.

Since then the side job judges A0 first and builds B0 after (the Makefile's
sign-off target), so that A0's verdict never waits on the B0 route. The B0
route's speed is open: the access points read again before the route leave
16,168 violations after the first pass, where only 1,048 nets lost their
wires, and each pass covers the whole partition (review R47).

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The partition's run::

    SIGNOFF PASS bse_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run::

    PASS  routing      6 of 6 items passed, 5743 s
    SIGNOFF PASS bse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +15.9 ps at SS, hold +8.0 ps at FF (+20.9 ps at SS), clock-pin slew
31.1 ps at TT, IR drop 1.06% against 2.0%, 164.5 mW: M3's figures. A0 thus
signs off at both levels within one clean ``make signoff``; the command
itself ended in failure for B0 and for the top's idle check below.

The own checks of A0 all pass with M3's figures: partition utilization
0.527, SLVT 1.45% and 0.72%, hold buffers 6.60% and 3.46%, scan shift 0
wrong at both levels, clock arrivals within their trees, partition against
top 15.2 and 17.4 ps apart at SS and FF, four-state reset 0 unknown. The
top's idle check failed once::

    design_idle_power_ratio: no figures of the partition's run in build/checks/idle_power/a0/bse_panel
    CHECK design_idle_power_ratio - 0.15 FAIL

since it ran before the partition's power runs had ended (the partition's
checks had been held back behind its B0 stage). The partition's check,
ending later, read the top's figures and gave the design's::

    CHECK design_idle_power_ratio 0.1349 0.15 PASS

The sign-off target now starts the top's checks only after the partition's.
The B0 sign-off runs and checks failed for want of a B0 database, as they
must: ``SIGNOFF FAIL bse_panel_b0`` with 24 groups failed, and every B0 own
check read ``-`` and FAIL. Flat timing across both levels, on the sign-off
runs' netlists and parasitics, gave M3's figures for A0 and failed for B0::

    CHECK flat_func_ss_setup 12.1 0 PASS
    CHECK flat_func_ss_hold 13.5 0 PASS
    CHECK flat_func_ff_setup 230.3 0 PASS
    CHECK flat_func_ff_hold 1.3 0 PASS
    CHECK flat_shift_ss_setup 254.1 0 PASS
    CHECK flat_shift_ss_hold 13.5 0 PASS
    CHECK flat_shift_ff_setup 656.3 0 PASS
    CHECK flat_shift_ff_hold 1.3 0 PASS
    CHECK flat_timing_b0 - - FAIL

The whole command took 7 h 36 min (02:30 to 10:06) and ended with make's
error, for B0 and the top's early idle check.

The hand-off of A0 (``make handoff REVISION=A0 THREADS=2``, in the clone)
was built from M4's databases beside the run; plain OpenSTA read its
constraints at SS with setup +15.4 ps and hold +14.3 ps for the partition
and +15.9 ps and +20.9 ps for the top in functional mode.

The partition's release run, in the clone after its sign-off run, at three
threads::

    signoff run signoff/bse_panel.toml --release -j 3 --out build/signoff/bse_panel_release

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bse_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No release run of the top or of either B0 configuration was made.

Time of a clean run with B0
---------------------------

With the B0 stage routing in full, the steps on the top's path take, as
measured in M4, B9, B10 and S17:

======================================= ============ ===========================
Step                                    Wall time    Run (threads)
======================================= ============ ===========================
Partition, synthesis to views           2 h 57 min   M4 (10)
Top, synthesis to GDS                   2 h 53 min   M4 (10)
Top's B0 stage, ECO to GDS              1 h 7 min    B10 (10)
Top's B0 sign-off run                   1 h 42 min   S17 (10)
======================================= ============ ===========================

The partition's B0 stage (1 h 26 min at ten threads in B9) and every other
sign-off run fit beside these, but the path itself is 8 h 39 min, longer
than a working session. Each level spends about 50 minutes of it on the
finish stage's full route (review R47) and about 55 on the route stage's.
No clean run of A0 and B0 has been made since M4.

M5: ``make signoff`` on the mended RTL, started
-----------------------------------------------

M5 lays the design out again on the RTL of e890516, which mends the three
function faults of review rows R48 to R50. A clone of the working state, with
``build/`` linked to an empty folder on a new machine and the locked limits
beside it, ran::

    make signoff THREADS=10 SIDE_THREADS=4 SIGNOFF_FLAGS=--record

It was started three times, each time from the stages that the previous start
had left, since make reruns a stage only when its inputs' content changes:

=========== ======== ============================================================
Start       Commit   Why it stopped
=========== ======== ============================================================
23:20       5a582e3  stopped in placement: the mended RTL's 40,047 cells had
                     grown the partition's outline to 162.000 x 118.800 um
                     (19,246 um2), over the sign-off goal of 19,005 um2
23:27       7e3f33f  stopped in the finish stage's full route: its incremental
                     route had stopped on ``DRT-1231`` after 30 minutes
01:02       41f5fed  (running at the end of the session)
=========== ======== ============================================================

The first start's synthesis was kept, since its inputs did not change. The
partition's outline is now held at the one that 53% gave the first frozen RTL
(160.704 x 118.260 um), at which the mended RTL starts at 53.7% (floorplan
report) and 0.536 by the own check. The finish stage now routes in full at
once (41f5fed), since every incremental route of that stage had stopped on
``DRT-1231`` at an untouched pin (review R47); on M5's partition the stop
came at ``u_beam_energy.g_port[2].g_chain[0].chain[218]/SE`` and
``u_ingress.queue_count[2]/SI`` after two passes (5,311 and 611 violations).
The B0 stage changed while the run went on (48daaad, f1a2f49, the clock
wires held through its route, review R52) before the partition's B0 stage
started.

The partition
~~~~~~~~~~~~~

=================================== ============== ==========================
Step                                Wall time      Result
=================================== ============== ==========================
Synthesis                           about 5 min    40,047 cells (M4: 39,217)
Floorplan to clock tree             5 min          setup +38.7 ps at SS
Route                               57 min         50 min of detailed route,
                                                   clean; peak 27 GB
Finish, repair and full route       66 min         229 cells repaired; clean
ECO, GDS, views                     20 min         setup +5.8 ps at SS
Sign-off run S21 (4 threads)        35 min         SIGNOFF PASS, 28 passed
=================================== ============== ==========================

The finish stage's repair put 229 new or resized cells in, the same number in
both starts. Its full route then ran five passes at ten threads beside the
B0 trial at six (16,351, 2,819 and 2,140 violations after the first three,
then down to 0). The stage summaries:

================================= ================= =================
Figure                            Finish            ECO
================================= ================= =================
Setup at SS                       +5.1 ps           +5.8 ps
Hold at SS and FF                 +16.6 and +3.3 ps +17.8 and +3.3 ps
Worst register clock-pin slew, SS 95.7 ps           82.6 ps
Cells, cell area                  49,797, 8,172.8   49,797, 8,172.8
                                  um2               um2
SLVT share of cells               4.6%              0.8%
Hold buffers                      5,284, 6.60%      5,284, 6.60%
================================= ================= =================

The ECO stage swapped 27,226 logic cells with over 40 ps of setup slack one
flavour slower and 8 clock drivers to SLVT. The worst setup path at the
finish stage runs inside the ingress, from
``queue_head[1]`` to ``skid_data[13]``, through the record match that the
mended RTL added. M4's partition had read +15.4 ps at sign-off.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

S21, the side job's run at four threads, 35 minutes::

    SIGNOFF PASS bse_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.8 ps at SS, hold +3.3 ps at FF (+17.8 ps at SS), clock-pin slew
58.5 ps at TT against 60 (``u_ingress.record_data[83]``, a bit of the new
holding register), port skew 23.6 ps at SS, data-net slew 129.3 ps at SS,
IR drop 0.098%, 38.98 mW, mutants 29 of 30 and 19 of 20, lines and
branches 100%. runs/signoff.csv holds its figures.

The top
~~~~~~~

The top started at 02:28 on M5's partition views. Synthesis gave 20,144
cells (M4: 20,138). The stages to the clock tree took 15 minutes, and the
tree stage's summary read setup +10.3 ps and hold +25.3 ps at SS, +7.6 ps
at FF. The global route read setup -27.7 ps at SS, and its repair took it to
+1.5 ps. The detailed route ended clean after 41 minutes at ten threads
(peak 19.2 GB), and the extracted route stage then read:

    u_panel3/sym_data[56] (bse_panel)    1076.24 1088.18  -11.94 (VIOLATED)

The path runs from the top's record register ``record_data_q[56]`` through
ten buffers along the die to panel 3's pin, whose setup arc in the
partition's view is 78.9 ps. The finish stage repairs slew and hold only;
the ECO stage swaps the cells of each failing path at SS to SLVT, which
these LVT buffers have, so the path is left to that stage. The finish stage
was stopped by hand at 03:36, a minute after it began: it and the ECO stage
could not end within the session, and the B0 trial B15 needed the memory (the
top's detailed route and B15's stood at 19 and 18 GB with 4 GB free).

How the run ended
~~~~~~~~~~~~~~~~~

With the top's finish stage stopped, make went on as for a failed level.
The top's A0 sign-off run found no final layout and failed (``SIGNOFF FAIL
bse_top``, 6 passed). Being run with ``--record``, it wrote its nine
figures over the top's rows of the clone's runs/signoff.csv; those rows were
not taken into the repository, which keeps M4's. The partition's B0 session
was stopped by hand as it began (03:52), for the memory of the B0 trial and
since its route at four threads could not end within the session, so the B0
sign-off runs and B0 checks failed for want of a B0 database, and the top's
B0 stage was skipped. The top's A0 checks and flat timing of both revisions
failed for want of the top's database and netlists. make ended at 04:05
with its error.

Not done: the top's finish, ECO, GDS and views; its sign-off run and own
checks; B0 at both levels; flat timing; the hand-off views. Every stage that
ended is kept in the run's build folder, so a later ``make signoff`` there
starts with the top's finish stage and the partition's B0 stage.

M6: ``make signoff`` on the RTL of 475b250
------------------------------------------

M6 lays the design out on the RTL of 475b250, whose ingress keeps two lost
DMRS records (review R53), with the partition's outline derived again from
53% of the post-scan cells (5e97c32) and the locked limits without the
outline goals. A clone with ``build/`` linked to an empty folder ran::

    make signoff THREADS=10 SIDE_THREADS=4 SIGNOFF_FLAGS=--record

It was started twice. The first start (05:15, 475b250) was stopped by hand
in the partition's route, since the placement report had to change
(c9f1e3e: CI's placement at four threads had stopped with signal 11 in
``get_property`` on a path end read after the slack queries that followed
it), and the change would have made a later make rerun the partition from
placement. The second start (05:43, c9f1e3e) kept synthesis to scan and
placed again. The B0 stage's script was brought to 1fa9d78 (B17 and B18,
runs/b0_eco.rst) before the partition's B0 stage began; no A0 stage reads
it. The top's synthesis ran beside the partition at four threads.

The partition
~~~~~~~~~~~~~

=================================== ============== ==========================
Step                                Wall time      Result
=================================== ============== ==========================
Synthesis                           about 5 min    40,024 cells
Floorplan                           1 min          162.000 x 118.800 um,
                                                   utilization 0.529
Placement, clock tree               7 min          setup +64.9 ps at SS
                                                   after the tree
Route                               57 min         50 min of detailed route,
                                                   clean; peak 20.5 GB
Finish, repair and full route       64 min         257 cells repaired; clean,
                                                   peak 23.4 GB
ECO, GDS, views                     20 min         setup +15.3 ps at SS
Sign-off run S22 (4 threads)        49 min         SIGNOFF PASS, 27 passed
=================================== ============== ==========================

The route stage read setup +70.5 ps at SS and hold +2.3 ps at FF; the
finish stage's repair put 257 new or resized cells in, mostly for hold, and
its full route ran eight passes (16,551, 2,908 and 2,399 violations after the
first three, then down to 0). The larger outline gave the placer the room
that M5's held outline had not: M5's route stage had read +11.4 ps.

================================= ================= =================
Figure                            Finish            ECO
================================= ================= =================
Setup at SS                       +70.5 ps          +15.3 ps
Hold at SS and FF                 +17.4 and +9.0 ps +17.3 and +9.0 ps
Cells, cell area                  50,290, 8,226.3   as finish
                                  um2
SLVT share of cells               4.6%              0.8%
Hold buffers                      5,717, 7.01%      as finish
================================= ================= =================

The ECO stage swapped 27,426 of 28,947 logic cells with over 40 ps of setup
slack one flavour slower; no data net was over 150 ps and no clock driver
over 62 ps, so nothing went to SLVT.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

S22, the side job's run at four threads beside the top's flow, 49 minutes::

    SIGNOFF PASS bse_panel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``goals`` has nothing to judge, since the limits hold no outline goal until
the RTL freeze.

==================================== ============================================
Figure                               S22
==================================== ============================================
Setup, SS                            +15.3 ps, ``u_beam_energy.input_word[63]``
                                     to ``square_rows[108]``
Hold, SS and FF                      +17.3 and +9.0 ps
Data-net slew, SS                    136.6 ps (limit 160)
Clock-pin slew, TT                   38.7 ps (limit 60)
Port-register skew, SS               17.7 ps (func), 24.6 ps (shift)
IR drop                              0.125% VDD, 0.090% VSS (limit 1%)
Power, workload at TT                38.91 mW
Placed cells, cell area              47,870, 8,155.7 um2
Bench, coverage                      15 runs pass; lines and branches 100%
Mutants                              29 of 30, control 19 of 20
==================================== ============================================

The partition's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The side job's ``make -k LEVEL=bse_panel STAGE=eco THREADS=4 checks`` on
M6's partition ECO database: four-state reset (RTL and netlist) 0 unknown,
utilization 0.528 (0.53 +- 0.01), SLVT share 0.80%, hold buffers 7.11% of
cell area, scan shift 0 wrong bits in 8 chains, clock arrivals within the
tree (SS mean 313.7 ps, spread 52.8 ps), all pass, and the partition's idle
figure 0.1046 (runs/own_checks.rst). The side job then began the partition's
B0 stage at 10:08.

The top
~~~~~~~

=================================== ============== ==========================
Step                                Wall time      Result
=================================== ============== ==========================
Synthesis (beside the partition)    about 4 min    20,138 cells
Floorplan to scan                   5 min          698.112 x 219.240 um
Placement, clock tree               14 min         setup +5.6 ps, hold +8.5
                                                   ps at FF after the tree
Route                               65 min         global route repaired to
                                                   setup +4.8 ps; 53 min of
                                                   detailed route, clean;
                                                   peak 36.3 GB
Finish, repair and full route       76 min         312 cells repaired; clean
ECO                                 (running)
=================================== ============== ==========================

The route stage's summary::

    ss_setup_wns_ps   14.4
    ss_hold_wns_ps    -6.3
    ff_hold_wns_ps    -6.9
    router_drc        0

The one hold miss is at ``u_gather.g_capture[0].word_q[1]``, the top's
capture register of panel 0's ``rd_data``, and is left to the finish stage's
hold repair, after which the finish stage reads setup +15.3 ps at SS and
hold +13.9 ps at SS and +9.6 ps at FF, 1,398 hold buffers (2.83% of cell
area), router violations 0. M5's top had read setup -11.9 ps at this stage, on
``u_panel3/sym_data[56]``; on M6 that path has slack.

How the session ended
~~~~~~~~~~~~~~~~~~~~~

The partition's B0 stage, at four threads, had reached its global route when
the session closed. Its own lines there::

    Global route after repair: setup -19.1 ps at SS, hold 10.8 ps at SS and 2.4 ps at FF; data-net slew 124.7 ps at SS, 3 nets over 110 ps, 6 over 100 ps

so on the estimate it misses setup by 19.1 ps and the B0 slew rule on three
nets before its route. The session closed with the top's ECO stage and the
partition's B0 stage running, so both were ended there. Not
done: the top's ECO, GDS and views, its sign-off run, own checks and
flat timing; B0 at both levels; the hand-off views. Every stage that ended is
kept in the run's build folder, so a later ``make signoff`` there starts with
the top's ECO stage and the partition's sign-off run and checks (which
make reruns in full) before its B0 stage.

M7: the design laid out again on a new machine
----------------------------------------------

The machine that held M6's build folder was replaced, so M7 lays the design
out again from the committed files (6ab0ffc; the flow inputs of A0 are those
of c9f1e3e, as in M6). A clone with ``build/`` linked to an empty folder ran
the steps of ``make signoff`` one by one, so that the B0 trials (B19, B20,
runs/b0_eco.rst) could be started where memory allowed::

    make LEVEL=bse_panel THREADS=10 gds views picture    # beside: make LEVEL=bse_top THREADS=4 synth
    make LEVEL=bse_top THREADS=10 gds picture views      # beside: the partition's sign-off run and checks
    signoff run signoff/bse_panel.toml -j 4 --record
    make -k LEVEL=bse_panel STAGE=eco THREADS=4 checks

Synthesis gave the same cell counts as M6 (40,024 at the partition, 20,138 at
the top), and the partition's tree stage read the same setup (+64.9 ps at
SS). From the route on the figures differ from M6's by a few picoseconds,
so the routers' results at ten threads did not repeat across the two
machines.

The partition
~~~~~~~~~~~~~

=================================== ============== ==========================
Step                                Wall time      Result
=================================== ============== ==========================
Synthesis                           1 min          40,024 cells
Floorplan, grid, scan               1 min          162.000 x 118.800 um,
                                                   utilization 0.529
Placement, clock tree               8 min          setup +64.9 ps at SS
                                                   after the tree
Route                               66 min         56 min of detailed route,
                                                   clean; peak 20.3 GB
Finish, repair and full route       58 min         267 cells repaired; clean,
                                                   50 min of detailed route,
                                                   peak 19.8 GB
ECO, GDS, views, picture            20 min         setup +17.2 ps at SS
Sign-off run S23 (4 threads)        32 min         SIGNOFF PASS, 27 passed
=================================== ============== ==========================

The route stage read setup +70.1 ps at SS and hold +12.4 ps at SS and
+2.9 ps at FF. The finish stage's full route ran eight passes (16,267, 2,937,
2,353, 143, 8, 1 and 1 violations, then 0).

================================= ================= =================
Figure                            Finish            ECO
================================= ================= =================
Setup at SS                       +71.6 ps          +17.2 ps
Hold at SS and FF                 +15.0 and +8.1 ps +14.6 and +8.1 ps
Cells, cell area                  50,299, 8,227.7   as finish
                                  um2
SLVT share of cells               4.6%              0.8%
Hold buffers                      5,722, 7.01%      as finish
================================= ================= =================

The ECO stage swapped 27,399 logic cells one flavour slower and needed no
setup, hold, slew or clock-pin swap.

S23, four threads beside the top's flow, 32 minutes::

    SIGNOFF PASS bse_panel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================================== ============================================
Figure                               S23
==================================== ============================================
Setup, SS                            +17.3 ps, ``u_beam_energy.input_word[25]``
                                     to ``square_rows[17]``
Hold, SS and FF                      +14.6 ps; +8.1 ps (func), +7.8 ps (shift,
                                     ``scan_en`` to an SE pin)
Data-net slew, SS                    128.5 ps (limit 160)
Clock-pin slew, TT                   39.3 ps (limit 60)
Port-register skew, SS               16.8 ps (func), 25.2 ps (shift)
IR drop                              0.125% VDD, 0.089% VSS (limit 1%)
Power, workload at TT                38.91 mW
Standard cells, cell area            47,879 (own check's count), 8,157.1 um2
Bench, coverage                      15 runs pass; lines and branches 100%
Mutants                              29 of 30, control 19 of 20 (survivors 1
                                     and 98, as S22)
==================================== ============================================

The partition's own checks (runs/own_checks.rst, M7) pass: utilization
0.528, SLVT share 0.83%, hold buffers 7.11%, scan shift 0 wrong bits,
four-state reset 0 unknown, clock arrivals SS mean 313.9 ps with a spread of
51.0 ps; its idle figure is 0.1046.

The top
~~~~~~~

=================================== ============== ==========================
Step                                Wall time      Result
=================================== ============== ==========================
Synthesis (beside the partition)    1 min          20,138 cells
Floorplan to scan                   4 min          698.112 x 219.240 um
Placement, clock tree               9 min
Route                               55 min         global route repaired to
                                                   setup +4.2 ps; 45 min of
                                                   detailed route, clean;
                                                   peak 19.3 GB
Finish, repair and full route       43 min         278 cells repaired; clean,
                                                   29 min of detailed route,
                                                   peak 18.5 GB
ECO                                 17 min         setup +18.9 ps at SS
GDS, picture, views                 about 10 min
=================================== ============== ==========================

The route stage read setup +25.8 ps at SS and hold +5.8 ps at SS and +6.9 ps
at FF, with no hold miss (M6 had read -6.9 ps at FF on one capture register
of ``rd_data`` here). The detailed routes ran 8 passes (route stage) and 9
passes (finish stage) to zero violations.

================================= ================= =================
Figure                            Finish            ECO
================================= ================= =================
Setup at SS                       +27.3 ps          +18.9 ps
Hold at SS and FF                 +14.5 and +9.6 ps as finish
Cells, cell area                  38,681, 4,939.9   as finish
                                  um2
SLVT share of cells               6.2%              0.5%
Hold buffers                      1,273, 2.58%      as finish
================================= ================= =================

The ECO stage swapped 16,648 of 17,331 logic cells with over 40 ps of setup
slack one flavour slower, and needed no setup, hold, slew or clock-pin swap.
The top's sign-off run (S24, six threads) and its own checks (four threads)
were started at 16:33 beside the partition's B0 trial B20's route (four
threads).

S24, the top's sign-off run with ``--record``, six threads beside the top's
own checks, the hand-off and B20's route, 1 h 56 min::

    SIGNOFF PASS bse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================== ============================================
Figure                               S24
==================================== ============================================
Setup, SS                            +14.2 ps, ``sel_ready`` to ``sel_data[11]``
Hold, SS and FF                      +14.5 ps; +9.6 ps (both modes)
Data-net slew, SS                    147.7 ps (limit 160)
Clock-pin slew, TT                   34.8 ps (limit 60)
IR drop                              1.008% (limit 2%)
Power, workload at TT                164.65 mW
Cell area                            4,619.8 um2
Mutants                              28 of 30, control 15 of 20
==================================== ============================================

So A0 is signed off at both levels on the present RTL: S23 and S24. Flat
timing of A0 (``make check_flat_timing REVISION=A0``) passes in both modes
at SS and FF (setup +10.8 ps at SS, hold +8.1 ps at FF; runs/own_checks.rst).
Not done: B0 at both levels' B0 paths (the partition's trial B20 is routed
in a scratch folder, with no sign-off run), B0's flat timing, and the B0
hand-off.
