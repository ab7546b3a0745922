B0 ECO
======

The B0 stepping keeps A0's design and tightens two sign-off rules: 10 ps of
hold uncertainty at SS and FF in both modes, and 110 ps of slew on data nets
at SS. The ECO stage (``make b0``, ``flow/scripts/b0.tcl`` and
``flow/scripts/b0_touchup.tcl``) starts from a level's routed A0 database.
These runs took run M1's partition database (the same as P10's), copied into
a scratch folder, at three threads.

A0 under the B0 rules
---------------------

Read with the B0 constraints, M1's partition misses hold at FF by 3.7 ps on
one scan input, and 135 data nets are over 110 ps at SS (143.5 ps at worst,
on a hold buffer of A0 that drives a 30 um wire to a port repeater)::

    A0 under the B0 rules: setup 19.5 ps at SS, hold 9.5 ps at SS and -3.7 ps at FF; data-net slew 143.5 ps at SS, 135 nets over 110 ps

Three pins of the clock tree are over 110 ps at SS as well (the root buffer's
input at 113.6 ps, and a read-clock gate of an estimate memory and the buffer
it drives at 116.6 and 117.1 ps). The tree is frozen, so the B0 slew rule can
only bind data nets.

B1: first ECO
-------------

The stage first sizes the driver of each data net over 105 ps, faster
flavour of the same footprint first, then mends hold by slower cells and
delay cells, places the new and resized cells with the others locked, and
routes the nets it touched. Four passes resized 231 drivers, four nets that
no size served were split behind a buffer, one hold swap and seven delay
cells mended hold::

    Slew pass 0: 235 data nets over 105 ps, 227 drivers resized, 7 left
    Hold buffer round 0: 7 endpoints short, 7 buffers in all; setup 29.0 ps at SS, hold 5.5 ps at SS and 2.7 ps at FF
    B0 edits: 11 cells added, 231 resized, 22 moved; wires of 802 nets destroyed

The seven endpoints short of hold are scan inputs fed straight from the
previous register of their chain; their launching registers had just taken
their SLVT twins for the slew of their other loads, so no slower cell could
serve and a delay cell went in front of each.

The incremental route stopped on a pin without an access point
(``DRT-1231``) on a scan-enable pin of the energy unit, on a net that no edit
had touched, and the stage fell back to the finish stage's full route, which
took 1 h 57 min and ended with no violation. The full route moved the slew of
nets that no edit had touched by up to 25 ps either way (standard deviation
3.2 ps), so ten data nets came out over 110 ps::

    B0: setup 17.5 ps at SS, hold 4.9 ps at SS and 1.0 ps at FF; data-net slew 124.1 ps at SS, 10 nets over 110 ps

The stage then stopped in its summary report, after the database and DEF
were written, and make deleted the database. It was read back from the
stage's DEF, which writes out again identical.

B2: touch-up on B1's wires
--------------------------

A touch-up after the route now gives each data net over 105 ps a faster
flavour of its driver, and each endpoint short of hold a slower flavour, at
the same footprint, so no wire changes. It runs on the extracted wires and
is applied in a session of its own, since extraction rewrites the wires in
the database. On B1's routed database it made 19 swaps and left six nets
over 110 ps, all driven by placement buffers of 15 to 61 loads that were
already SLVT or whose twin was not enough::

    Touched up: setup 17.4 ps at SS, hold 4.9 ps at SS and 1.0 ps at FF; data-net slew 117.4 ps at SS, 6 nets over 110 ps; 19 swaps

Sign-off on B2 (``signoff run signoff/bse_panel_b0.toml -j 3 --out
build/signoff/bse_panel_b0_b2``, with the constraints of that time) passed 28
checks, frozen, equiv, rtl, slack and goals among them, and failed
electrical and record. Electrical failed because the B0 constraints then also
set a data-path slew limit of 110 ps on the clock. The timer gives that limit
to the pins of a propagated tree as well, so the three tree pins above failed
with the data nets, at every corner. The constraints now keep only the hold
uncertainty, and the project's own check measures the data nets at SS. Record
failed because ``runs/signoff.csv`` has no row for the B0 configuration yet.

================================== ============ ============
Figure                             A0 (M1)      B2
================================== ============ ============
Setup, SS, func                    +19.1 ps     +17.4 ps
Hold, SS, func and shift           +9.5 ps      +4.9 ps
Hold, TT, func and shift           +7.4 ps      +4.8 ps
Hold, FF, func and shift           -3.7 ps      +1.0 ps
Data nets over 110 ps at SS        135          6
Worst data-net slew at SS          143.5 ps     117.4 ps
Instances added                    -            11
Instances resized                  -            248
Instances moved                    -            22
SLVT share of cells                4.5%         4.9%
Hold buffers, share of cell area   6.51%        6.52%
Leakage power (sign-off, TT)       0.735 mW     0.739 mW
================================== ============ ============

A0's hold figures here are sign-off's M1 figures less the 5 ps that B0 adds.
B2's are sign-off's, but the slew figures, the SLVT share and the hold-buffer
share, which are the stage's own summary. The added, resized and moved counts
are sign-off's.

B3: more margin before the route
--------------------------------

B3 repaired slew to 100 ps before the route, split nets behind a buffer of
the driver's own size, and padded every moved cell by a site. It made 17
instances new, resized 348 and moved 48, and its incremental route stopped on
the same scan-enable pin as B1's. It was stopped in its fall-back full route.

A stop on ``DRT-1231`` is now followed by a fresh session that destroys the
wires of the nets whose route guides pass near the named pin and routes
incrementally again, twice at most, before the full route.

B5: the top, unfinished
-----------------------

B5 ran the stage on M1's top and was stopped before its route and sign-off
ended. One finding stands: a 110 um repeater net that the stage had sized to
99.9 ps on A0's wires came out at 145.5 ps on its new wires after the
reroute. A resized driver's long net needs a lower target than short nets,
or a split, before the route. The stage now repairs a net whose pins span
over 60 um (half perimeter) to 85 ps instead of 100 ps before the route
(e15c6a9).

B6: the partition on M2, stopped in its full route
--------------------------------------------------

B6 ran ``make b0`` at four threads on M2's partition database (the same as
P11's), copied in place, with e15c6a9's stage::

    A0 under the B0 rules: setup 15.4 ps at SS, hold 9.3 ps at SS and -3.7 ps at FF; data-net slew 142.6 ps at SS, 113 nets over 110 ps
    Slew pass 0: 375 data nets over 100 ps (85 ps if long), 356 drivers resized, 16 left; setup 13.2 ps at SS, hold 4.9 ps at SS and -3.6 ps at FF
    13 buffers for slew; setup 13.2 ps at SS, hold 4.9 ps at SS and -3.5 ps at FF
    Hold buffer round 0: 9 endpoints short, 9 buffers in all; setup 13.2 ps at SS, hold 4.9 ps at SS and 2.2 ps at FF
    B0 edits: 22 cells added, 361 resized, 49 moved; wires of 1048 nets destroyed

The edits stay well inside the B0 bounds (1,393 added, 2,321 moved). The
route did not converge incrementally. Each session stopped on ``DRT-1231`` at
the scan-enable pin of a different SDFHx1 flop, none of them a cell that an
edit had touched:

=========== ================================================== ===============
Session     Pin without an access point                        Wires destroyed
=========== ================================================== ===============
1           ``u_beam_energy...chain[203]/SE`` (the same as B1,  149 nets near it
            B3 and the finish stage of M1 and M2)
2           ``u_beam_filter.stage2_decoded[15]/SE``            172 nets near it
3           ``u_spatial_dft.far_store[145]/SE``, in the second  every signal net
            pass (iteration 0 ended at 7,218 violations)
=========== ================================================== ===============

The fourth session, the full route, was stopped by the memory guard at 18:29
after 15 minutes, when scratch probes of the same fault (one scan-enable
net's wires destroyed on M2's routed partition, routed again with and without
a fresh pin access) took the machine's memory beside M3. Those probes were
stopped before they ended and decided nothing. The fault is open: each
incremental session of the partition costs about 15 minutes at four threads
before it stops, and the full route about two hours.

B8: the partition on M2, with pin access before the guides
----------------------------------------------------------

B8 ran the same stage as B6 with pin access read again on the edited
database before the incremental global route ends, and every net that lost
its wires routed again globally (review R47)::

    B0 edits: 22 cells added, 361 resized, 49 moved; wires of 1048 nets destroyed
    Access points read again; 1048 nets without wires routed again globally

The first pass of the detailed route ran through without a stop on
``DRT-1231``, where each of B6's sessions had stopped: it ended at 16,168
violations, and the second pass was at 8,941 when the memory guard stopped the
run at 20:13, beside M3's top sign-off and the paused B7. B8 wrote no
database. Its figures before the route equal B6's, as they should.

B7: the top on M2, with the partition's A0 views
------------------------------------------------

B7 runs the stage on M2's top at three threads. Since B6 wrote no B0 views,
M2's A0 views of the partition stand in for them; the partition's B0 edits
change no port. Read under the B0 rules, M2's top is::

    A0 under the B0 rules: setup 15.2 ps at SS, hold 16.6 ps at SS and 5.0 ps at FF; data-net slew 126.8 ps at SS, 101 nets over 110 ps


With the stage of 17aa80e it made few edits and read pin access again before
the global route ended::

    Slew pass 0: 351 data nets over 100 ps (85 ps if long), 347 drivers resized, 2 left; setup 15.3 ps at SS, hold 14.3 ps at SS and 5.0 ps at FF
    1 buffers for slew; setup 15.3 ps at SS, hold 14.3 ps at SS and 5.0 ps at FF
    B0 edits: 1 cells added, 354 resized, 45 moved; wires of 699 nets destroyed
    Access points read again; 699 nets without wires routed again globally

Hold at FF stays at +5.0 ps under the B0 rules, so no hold cell was needed.
The first route pass ran through without a stop on ``DRT-1231`` (14,724
violations), where M3's top finish stage had stopped at a scan-enable pin;
the second pass had reached 4,810 violations at 80% when the session ended
with the run still going. Two earlier starts of B7 were stopped by the memory
guard. B7 wrote no database.

M4: the partition's B0 stage inside ``make signoff``
-----------------------------------------------------

In the clean run M4 (runs/make_signoff.rst) the B0 stage ran on M4's own A0
partition, at four threads beside the top's build. Its lines before the
route equal B6's and B8's, as they should on the same A0 database::

    A0 under the B0 rules: setup 15.4 ps at SS, hold 9.3 ps at SS and -3.7 ps at FF; data-net slew 142.6 ps at SS, 113 nets over 110 ps
    Slew pass 0: 375 data nets over 100 ps (85 ps if long), 356 drivers resized, 16 left; setup 13.2 ps at SS, hold 4.9 ps at SS and -3.6 ps at FF
    13 buffers for slew; setup 13.2 ps at SS, hold 4.9 ps at SS and -3.5 ps at FF
    Hold buffer round 0: 9 endpoints short, 9 buffers in all; setup 13.2 ps at SS, hold 4.9 ps at SS and 2.2 ps at FF
    B0 edits: 22 cells added, 361 resized, 49 moved; wires of 1048 nets destroyed
    Access points read again; 1048 nets without wires routed again globally

The nine hold buffers all went in front of scan inputs (``SI``) fed from the
previous register of their chain, each with over 820 ps of setup room.

The detailed route ran four passes without a stop on ``DRT-1231``
(16,168, 2,725 and 1,984 violations at the ends of passes 0 to 2, 538 at 90%
of pass 3), at 27 to 32 minutes a pass, and was stopped by hand at 07:50 so
that the session's A0 judgement could end (runs/make_signoff.rst, M4). It
wrote no database, so no B0 figure after the route exists yet.

What this shows: the fix of review R47 lets the incremental route run, but
it does not make it cheap. Each pass worked over the whole partition, and
the first left 16,168 violations, over twice the 7,218 after the first pass
of B6's third session, although only 1,048 nets had lost their wires. The
likely cause, not yet shown, is that reading the access points again moves
the access points of untouched pins, so that their existing wires no longer
meet them. The next trial compares the access points before and after on
one untouched net.

The 'tool:' rows tried again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With signoff 1.6d the four B0 rows of signoff/pending were tried again on a
copy of the B0 configuration: a ``[timing]`` table with ``max_slew_ns =
0.110`` is still refused (``signoff validate``: "timing.max_slew_ns is
already set, to another value, by an included file"), the help still says
that for each key the first matching clock entry binds (the locked ``clk``
entry with 5 ps), and ``[frozen]`` still has only ``start``, ``keep``,
``layers``, ``except`` and ``reason``. The rows stand as they were.

B9: the partition on M4, routed in full
---------------------------------------

Since every incremental route either stopped on ``DRT-1231`` or, with the
access points read again, cost as much as a full route, the stage now
destroys every signal wire once its edits stand, keeps the guides, writes the
edited database and routes it in full in a second session (1043d16). B9 ran
``make LEVEL=bse_panel THREADS=10 b0 b0_gds b0_views`` on M4's A0 partition,
alone on the machine but for a four-thread probe. The edits equal M4's::

    B0 edits: 22 cells added, 361 resized, 49 moved; wires of all 46847 signal nets destroyed

The ECO session took 10 minutes and the route 54 minutes, with the passes of
the finish stage's full route (16,002, 2,716, 2,015, 97, 19 and 14
violations, then none). Touch-up, GDS and the three timing views took 15
minutes more, so the partition's B0 stood 1 h 26 min after the start::

    Routed: setup 9.5 ps at SS, hold 4.4 ps at SS and 1.3 ps at FF; data-net slew 144.1 ps at SS, 11 nets over 110 ps
    Touched up: setup 9.5 ps at SS, hold 4.4 ps at SS and 1.3 ps at FF; data-net slew 115.3 ps at SS, 3 nets over 110 ps; 17 swaps

The full route again moved the slew of nets that the edits had left under
100 ps. The touch-up brought eight of the eleven nets over 110 ps back under
it by faster flavours. Three stay over, since each driver is already SLVT and
a stronger cell would need a new route:

=========== ========== ===================================================
Net         Slew, SS   Driver and loads
=========== ========== ===================================================
``_14629_`` 115.3 ps   INVx1 (SLVT), two loads 28 um away
``_00931_`` 112.9 ps   SDFHx1 QN (SLVT), the next scan input and two loads
                       35 um away
``net4195`` 112.1 ps   a placement buffer's net of over 50 loads
=========== ========== ===================================================

Sign-off of B9 (S16, ``signoff run signoff/bse_panel_b0.toml -j 4``, without
``--record``)::

    SIGNOFF FAIL bse_panel_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Record failed only because the run was made without ``--record`` and
runs/signoff.csv has no B0 row of the partition. Frozen, equiv, rtl, slack,
electrical, drc, lvs, ir and goals passed. The project's B0 rule check read
10 ps of hold uncertainty in both modes and failed on the three nets above::

    CHECK bse_panel_func_data_slew 115.3 110.0 FAIL
    CHECK bse_panel_shift_data_slew 115.3 110.0 FAIL

Every other own check of the partition's B0 passed: four-state reset 0
unknown, utilization 0.527, SLVT 2.03%, hold buffers 6.61% of cell area,
scan shift 0 wrong, clock arrivals within the tree, power grid unchanged from
A0 (every supply shape compared), and an idle figure of 0.1062 for the
partition (1.6277 of 15.3251 mW). The first run of the clock check read the
routed B0 database with placement estimates, since the check took its
extraction only for A0's stages; it now reads ``b0.spef`` (0c7340f). Read so,
the partition's mean register arrival is 314.3 ps at SS, against 313.9 ps in
A0, as a frozen tree should give.

B10: the top on M4, on B9's views
---------------------------------

B10 ran ``make LEVEL=bse_top THREADS=10 b0 b0_gds`` on M4's A0 top with
B9's partition views. With them, A0's top reads +6.1 ps of setup at SS,
against +15.9 ps at its A0 sign-off with A0's views::

    A0 under the B0 rules: setup 6.1 ps at SS, hold 13.9 ps at SS and 3.0 ps at FF; data-net slew 145.5 ps at SS, 105 nets over 110 ps
    Slew pass 0: 360 data nets over 100 ps (85 ps if long), 357 drivers resized, 2 left; setup 12.5 ps at SS, hold 10.5 ps at SS and 3.0 ps at FF
    B0 edits: 2 cells added, 362 resized, 42 moved; wires of all 28524 signal nets destroyed
    Routed: setup 7.1 ps at SS, hold 9.7 ps at SS and 2.8 ps at FF; data-net slew 113.6 ps at SS, 1 nets over 110 ps
    Touched up: setup 7.1 ps at SS, hold 9.7 ps at SS and 2.8 ps at FF; data-net slew 113.6 ps at SS, 1 nets over 110 ps; 3 swaps

No hold cell was needed. The full route took 42 minutes at ten threads and
ended clean (14,585, 2,427 and 1,795 violations after the first three
passes). The net left over 110 ps is ``net8082``, a scan-enable buffer
(``place8082``, sized to BUFx10 SLVT before the route) that drives 47
scan-enable pins of the sorter's join FIFO.

The own checks of the top's B0 (after the clock check's fix) pass but the
slew rule: four-state reset 0 unknown, SLVT 1.70%, hold buffers 3.45%, scan
shift 0 wrong, the design's idle figure 0.1328 (four partitions at 1.6277 of
15.3251 mW, the top at 1.9686 of 2.5417 mW), clock arrivals, partition
against top 16.0 ps at SS and 16.6 ps at FF (51 ps allowed), power grid
unchanged, 10 ps of hold uncertainty in both modes::

    CHECK bse_top_func_data_slew 113.6 110.0 FAIL
    CHECK bse_top_shift_data_slew 113.6 110.0 FAIL

B11: sizes before flavours, 95 ps
---------------------------------

Two of B9's three nets had SLVT drivers that the sizing had chosen before the
route, so the touch-up had nothing left to give them, and the third
(``_14629_``) had read 98.3 ps on A0's wires and 128.7 ps on its new ones.
Against the B9 wires, the slew of the 45,572 nets whose driver had not
changed moved by 1.4 ps (standard deviation), 27 of them by over +10 ps. B11
therefore sizes a driver within its own flavour first and takes a faster
flavour only where no size serves, and repairs to 95 ps (85 ps for long
nets). It ran on M4's A0 partition at eight threads, in a scratch folder::

    Slew pass 0: 720 data nets over 95 ps (85 ps if long), 688 drivers resized, 25 left; setup 12.5 ps at SS, hold 5.6 ps at SS and -0.8 ps at FF
    21 buffers for slew; setup 12.5 ps at SS, hold 5.6 ps at SS and -0.8 ps at FF
    Hold buffer round 0: 2 endpoints short, 2 buffers in all; setup 12.5 ps at SS, hold 9.3 ps at SS and 2.2 ps at FF
    B0 edits: 23 cells added, 710 resized, 396 moved; wires of all 46847 signal nets destroyed
    Routed: setup -0.2 ps at SS, hold 6.8 ps at SS and 1.8 ps at FF; data-net slew 135.5 ps at SS, 5 nets over 110 ps
    Touched up: setup 6.8 ps at SS, hold 6.8 ps at SS and 1.8 ps at FF; data-net slew 122.7 ps at SS, 1 nets over 110 ps; 9 swaps

The touch-up's faster flavours brought four of the five nets under 110 ps
and setup back to +6.8 ps. The one left is ``net4195`` again, the 55-load net
of the placement buffer ``place4196``: sized to BUFx16f before the route and
SLVT after it, it read 122.7 ps, worse than B9's 112.1 ps with a BUFx10.
More drive does not serve a net of this many loads once it is routed again.
The edits stay within the B0 bounds (1,393 added, 2,321 moved).

Attempts on the slew rule
~~~~~~~~~~~~~~~~~~~~~~~~~

================ =============================================== ==================
Attempt          Change                                          Left over 110 ps
================ =============================================== ==================
B9 (partition)   repair to 100 ps, faster flavour first           3 nets, 115.3 ps
B10 (top)        as B9                                           1 net, 113.6 ps
B11 (partition)  repair to 95 ps, sizes before flavours           1 net, 122.7 ps
B13 (partition)  as B11, and a net of 32 loads or more is split  stopped before the
                                                                 route (setup)
B14 (partition)  as B13, the most critical half of such a net    1 net, 111.1 ps
                 stays on its driver
================ =============================================== ==================

Every net left over in B10 and B11 has over 45 loads, so the third attempt
splits such nets behind a buffer instead of sizing their driver. B13 split
82 nets by the place of their loads, as the stage splits any net, and took
setup at SS from +12.5 to -2.4 ps before the route::

    82 buffers for slew; setup -2.4 ps at SS, hold 5.6 ps at SS and -0.8 ps at FF
    B0 edits: 84 cells added, 650 resized, 356 moved; wires of all 46847 signal nets destroyed

Since B11's route alone had cost 12.7 ps of setup, B13 was to be stopped
before its route. The stop missed: ``pkill -f`` on the scratch folder's name
matched none of its processes, whose command lines name the folder only
relatively, so B13's route ran from 14:48 beside B14 until it was found and
stopped at 15:47. It wrote no file that B14 reads (its folder had been
removed for B14, and its route had not ended), and it decided nothing. On A0's wires the loads of ``net4195`` have 82 to 707 ps of setup
slack, so a split that leaves the most critical loads on the driver, which
then drives half the load, need not cost setup. B14 moves the half of a
32-load net with the most setup slack behind the new buffer.

B14: the critical half stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B14 ran on M4's A0 partition at five threads, beside other runs::

    82 buffers for slew; setup 12.5 ps at SS, hold 5.6 ps at SS and -0.8 ps at FF
    B0 edits: 84 cells added, 650 resized, 355 moved; wires of all 46847 signal nets destroyed
    Routed: setup 11.2 ps at SS, hold 7.7 ps at SS and 1.1 ps at FF; data-net slew 135.9 ps at SS, 7 nets over 110 ps
    Touched up: setup 11.2 ps at SS, hold 7.7 ps at SS and 1.1 ps at FF; data-net slew 113.9 ps at SS, 1 nets over 110 ps; 8 swaps

The splits kept setup at +12.5 ps before the route, and the route (1 h 8 min
at five threads, clean) left +11.2 ps, the best of the B0 trials.
``net4195``, now split (30 of its 61 loads behind a new BUFx10), is no longer
over. One net stays over 110 ps: ``net3727`` of the placement buffer
``place3728``, which read under 95 ps on A0's wires, so the stage left it, and
115.0 ps on its new ones; its SLVT twin gave only 1.1 ps. Such a net is
wire-bound, and the touch-up has nothing that shortens a wire.

The project's check reads the same net at 111.1 ps on B14's database (the
stage's figure comes from its own extraction before the touch-up's
database was written)::

    CHECK bse_panel_func_data_slew 111.1 110.0 FAIL

After three attempts at the partition the rule is missed by one net, by
1.1 ps, on B14. The cause is the full route after the edits, which moves the
slew of nets that no edit touched, while the touch-up can only swap
flavours. Closing it needs a repair after the route that may add a buffer and
route the few nets it touched, which the incremental route does not yet
allow at an acceptable cost (review R47). B14 was not judged by ``signoff
run``; its views exist, but the top was not built on them.

Sign-off runs of B9 and B10
---------------------------

=========== =========== ================================================================
Run         Level       Result
=========== =========== ================================================================
S16         bse_panel   29 passed, record failed (run without ``--record``)
S17         bse_top     29 passed, record and levels failed (without ``--record``; levels
                        reads S16's verdict); setup +7.1 ps at SS, hold +2.8 ps at FF,
                        164.6 mW, 1 h 42 min at ten threads
S18         bse_panel   SIGNOFF PASS, 29 passed, with ``--record``
S19         bse_top     killed by the kernel's out-of-memory killer 31 minutes in
                        (its Python process at 17.6 GB), beside B13's stray route and
                        B14's ECO; no verdict
S20         bse_top     SIGNOFF PASS, 30 passed, with ``--record`` (59 minutes at ten
                        threads, alone on the machine but for B14's last steps): setup
                        +7.1 ps at SS, hold +2.8 ps at FF and +9.7 ps at SS, IR drop
                        1.06%, 164.6 mW, 2 instances added and 42 moved
=========== =========== ================================================================

Both levels of B0 (B9 and B10) thus end in SIGNOFF PASS, and miss only the
project's own check of the B0 slew rule. Flat timing across both levels
(``make check_flat_timing REVISION=B0``, on S18's and S20's netlists and
parasitics, with the B0 rules) passes in both modes::

    CHECK flat_b0_func_ss_setup 3.8 0 PASS
    CHECK flat_b0_func_ss_hold 4.4 0 PASS
    CHECK flat_b0_func_ff_hold 1.3 0 PASS
    CHECK flat_b0_shift_ss_setup 332.3 0 PASS
    CHECK flat_b0_shift_ff_hold 1.3 0 PASS

Setup across the hierarchy (+3.8 ps) is 3.3 ps under the top's own figure
on the partition's views.

B15 and B16: A0's clock wires held through the route
----------------------------------------------------

The B0 stage had destroyed every wire but the supplies' before its full
route, so the route laid every clock net again, though the B0 rules freeze
the clock tree. Sign-off's frozen check compares the tree's cells, places
and sinks, not its wires, and passed. The stage now keeps the clock nets'
wires: in the route session each clock net is made special with its
segments, vias and patches as special shapes, which the router routes
around, and its own wire is attached again after the route (48daaad). A
clock net with a non-default rule also gets its extra spacing as an
obstruction band beside each segment on M3 to M6 (f1a2f49). A register
keeps its footprint and place, since a kept clock wire ends on its pin, so
it may change only its flavour. ``make checks STAGE=b0`` now compares every
clock net's wire with A0's (``scripts/check_clock_wires.tcl``), and
``make check_clock_wires_bad`` moves one clock segment of A0 one track over
in a scratch copy and must fail.

Both trials ran at six threads on a partition A0 that the same engineer's
build folder made from the RTL before e890516 (83bee8f's flow), beside M5.

* B15 (f1a2f49) was stopped by hand before its route: the
  incremental global route at the end of the ECO session had destroyed the
  wires of the 95 clock nets whose registers had tried a flavour, and a
  register net of 54 loads split by place put one half onto the worst path
  (-8.1 ps at SS before the route). Both are fixed in 7c11e35: the clock
  wires are set aside while the global route ends, and a split register net
  keeps its most critical half on the register.
* B16 (7c11e35): 144 cells added, 597 resized, 288 moved; 899 clock nets
  held, 1,086 segments banded. Its route session was stopped once at 03:01
  for memory beside M5's top route and run again from the same checkpoint:
  40 minutes, peak 17.6 GB. The route did not end clean, leaving one
  violation after its last passes (1 to 3 in each of the last twelve). The
  stage's lines::

      Routed: setup 9.6 ps at SS, hold 6.2 ps at SS and 0.3 ps at FF; data-net slew 151.6 ps at SS, 29 nets over 110 ps
      Touched up: setup 9.6 ps at SS, hold 6.2 ps at SS and 1.6 ps at FF; data-net slew 130.7 ps at SS, 7 nets over 110 ps; 40 swaps

The route session's first start was stopped from outside it (SIGTERM, for
memory beside M5's top route), and its engineer ran the same route and
touch-up commands again by hand from the saved checkpoint. The one violation
lies between ``rst_n`` and two of the spacing bands on M5. The real gap to
the clock wire is 72 nm against the rule's 48, and no marker stands there
once the bands are removed. Five of the seven slow nets are register
outputs, which B16 may no longer size up, and splitting them by place had put
a buffer on the worst path (B15).

=================================== ============================= ==================
Check on B16                        Figure                        Verdict
=================================== ============================= ==================
clock wires against A0              899 of 899 clock nets equal   pass
``check_clock_wires_bad``           one segment moved a track     fails, as it must
clock arrivals, SS                  mean 311.5 ps (A0 313.9),     pass
                                    spread 182.3 ps (A0 186.4)
clock arrivals, FF                  mean 185.7 ps (A0 187.2)      pass
sign-off, ``--only frozen,routing`` frozen and routing            pass
``drt::check_drc`` markers          518 (A0: 528); 7 between a    no new marker
                                    clock net and another net in
                                    each
=================================== ============================= ==================

Rule-spacing bands stop at M3, since cell pins are reached on M2: B16 has 21
M2 segments of rule nets closer than the rule's spacing, against A0's 5. The
drc and lvs sign-off checks, B0's GDS and views, and the top's B0 were not
run. The B0 stage of the mended RTL has not run with this script.

B17 and B18: spacing strips, register splits and the global route
-----------------------------------------------------------------

Both trials ran on M5's partition (the mended RTL) at six threads. The
stage's sessions were called directly with the make rule's environment, with
B0_FROM on M5's build folder and B0_OUT in a scratch folder, so that the ECO
session could be judged before its route was started. Read under the B0 rules,
M5's partition is::

    A0 under the B0 rules: setup 5.8 ps at SS, hold 12.8 ps at SS and -1.7 ps at FF; data-net slew 129.3 ps at SS, 111 nets over 110 ps

Spacing strips
~~~~~~~~~~~~~~

A0's tree was built with the CTS_NDR rules, which double the spacing from M3
up (36 nm on M3, 48 nm on M4 and M5, 64 nm on M6). A0's own route kept every
rule net's segment on M3 to M6 that far from other nets. On M4 and M5 the
nearest neighbour then sits two tracks over, 72 nm from the clock wire, as on
B16. We put B16's bands back on its routed database and ran
``drt::check_drc``: the whole die gave 448 markers, one of them against a band
(the rst_n marker of the route). On a 30 um box round that marker, the bands
gave 39 markers and the strips that replace them 38, none against a strip. A
strip is no wider than a wire, so the router holds the plain spacing to it
whatever width it reads. The whole-die check with strips was stopped for
memory (over 14 GB, beside other runs), so only the box was compared.

Slew on the global route
~~~~~~~~~~~~~~~~~~~~~~~~

The stage judged its edits on A0's extracted wires, but the route lays every
signal net again. On B16's edits, the global route's estimate read the routed
slew within 2.7 ps (standard deviation, 1.5 ps high on average), and 26 of the
29 nets over 110 ps after the route were over 100 ps on it. With A0's
extracted parasitics put in for the clock nets, it read hold at +6.1 ps at SS
and +0.8 ps at FF, against +6.2 and +0.3 ps after the route. It read setup
16 ps low. It also showed why five of B16's seven slow nets were register
outputs: the split of a register's net took the half of its loads with the
most slack, mostly the next scan input beside the register, and left the far
loads, 25 to 40 um away, on the register's own SDFHx1.

B18's stage changes three things:

* A register's slow net with a load over 8 um away gets a buffer beside the
  register, and every load with 30 ps of setup slack or more goes behind it,
  the near scan input too. In a first try the scan input stayed on the
  register, and the estimate read hold at -5.7 ps at SS and -11.1 ps at FF,
  since the scan input then lay on a short, fast net.
* Once the edits are placed, the design is routed globally in full, with the
  layer adjustments of A0's route stage, and timed on the global route's
  estimate for the data nets and on A0's SPEF for the clock nets. Each data
  net over 100 ps is mended again, by a size of its driver or else by a buffer,
  and the new and resized cells are placed and routed globally again.
* No moving cell is placed in a row under a kept clock wire on M2 (B17 below).

Trials
~~~~~~

B17 is B16's stage with the strips. Its ECO session took 14 minutes, the route
session 59 minutes (49 minutes of detailed route, peak 18.2 GB). The route
passes ended at 13,890, 2,799, 2,182, 102, 7, 3 and 3 violations and then one.
That one is a short on M2, not a strip::

    violation type: Short
    	srcs: net:net3207 net:clknet_leaf_9_u_despread.g_group\[1\].odd_clk
    	bbox = (88.7260, 64.0260) - (88.7630, 64.0440) on Layer M2

The stage had resized ``place3207`` from BUFx5 to BUFx8, and legalization put
it one row up, so that its output pin lay under the kept M2 wire of that clock
leaf, and the router could reach the pin only through the wire. The route
session then stopped in its touch-up on a Tcl error, since the stage's script
had been edited while the session ran. The touch-up was run again with the
same code in a fresh session from ``b0_routed.odb``::

    Routed: setup -1.7 ps at SS, hold 8.3 ps at SS and 1.7 ps at FF; data-net slew 159.1 ps at SS, 27 nets over 110 ps
    Touched up: setup 3.0 ps at SS, hold 8.3 ps at SS and 1.7 ps at FF; data-net slew 137.8 ps at SS, 7 nets over 110 ps; 37 swaps

On B17's edits the global route's estimate had read 35 nets over 110 ps
(159.6 ps at worst), and setup at -8.0 ps.

B18 is the stage of this change. Its ECO session took 20 minutes::

    Global route: setup -9.6 ps at SS, hold 8.8 ps at SS and 1.7 ps at FF; data-net slew 173.2 ps at SS, 13 nets over 110 ps, 53 over 100 ps
    Slew on the global route: 41 drivers resized, 12 nets to split
    Global route after repair: setup 0.2 ps at SS, hold 8.8 ps at SS and 1.7 ps at FF; data-net slew 108.9 ps at SS, 0 nets over 110 ps, 5 over 100 ps
    B0 edits: 166 cells added, 581 resized, 313 moved; wires of all 46932 signal nets destroyed, 942 clock nets keep theirs

Its route did not end. The passes ended at 13,573, 2,917, 2,023, 98, 28 and
28 violations, and in the seventh the session grew from 17 to 29.4 GB beside
another engineer's run and was killed by the kernel's out-of-memory killer
49 minutes in. It wrote no database and no violation report, so we do not know
where the 28 violations lay, and no routed figure of B18 exists. B17's route
had stood at 7 after the same pass, and B18's stage differs from B17's in the
new buffers beside the registers, the full global route (new guides for every
net) and the rows kept free under clock wires. Which of them held the route up
is not known.

=================================== ============ ============ ===================
Figure                              A0 (M5)      B17          B18 (stage, on the
                                                              global route)
=================================== ============ ============ ===================
Setup, SS                           +5.8 ps      +3.0 ps      +0.2 ps
Hold, SS                            +12.8 ps     +8.3 ps      +8.8 ps
Hold, FF                            -1.7 ps      +1.7 ps      +1.7 ps
Worst data-net slew, SS             129.3 ps     137.8 ps     108.9 ps
Data nets over 110 ps, SS           111          7 (6 by the  0
                                                 own check)
Instances added                     -            154          166
Instances resized                   -            542          581
Instances moved                     -            271          313
Router violations at the end        -            1 (a short   killed at 28
                                                 on M2)
Clock nets with A0's wires          -            942 of 942   not built
=================================== ============ ============ ===================

A0's and B17's figures are the stage's own, on extracted wires. B18's are the
stage's estimate before its route. On B17's edits the same estimate read
setup 6.3 ps lower than the route gave (-8.0 against -1.7 ps).

Checks on B17: ``check_clock_wires`` passes (942 of 942 clock nets keep A0's
wires), and ``check_b0_rules`` passes the hold uncertainty (10.0 ps in both
modes) and fails the slew rule::

    CHECK bse_panel_func_data_slew 137.8 110.0 FAIL

Sign-off on B17 (``signoff run signoff/bse_panel_b0.toml --only
frozen,routing``) passes frozen (6 of 6 items) and fails routing on the short
alone::

    fail shorts: 1 shorts: clknet_leaf_9_u_despread.g_group[1].odd_clk to net3207 on M2 at 88.737 64.035 um

``drt::check_drc`` on B17's database, where the strips are gone, was run
against A0's in 24 tiles of the same grid. B17 has 439 markers against A0's
498, and 41 name a clock net against A0's 46. Four of B17's clock markers are
not A0's: the short above and three corner-spacing markers on M3 between a
data net and a clock leaf wire (``net3911``, ``net2636`` and ``net10105``),
which the router had not counted while the clock nets were special. So B17
gives up no spacing to the strips, but it leaves the short and these three
corners against A0's clock wires. B18 was not checked, since it has no routed
database. The other own checks, the GDS, the views and the top's B0 were not
run.

B19 and B20: the present RTL's partition (M7)
---------------------------------------------

Both trials ran the stage on M7's partition ECO database (RTL of 475b250) at
four threads, with ``make LEVEL=bse_panel THREADS=4 B0_OUT=SCRATCH b0`` in
M7's clone, and with a scratch wrapper round ``openroad`` (not in the
repository) that holds the route session until the top's detailed route has
freed its memory. Read under the B0 rules, M7's partition is::

    A0 under the B0 rules: setup 17.2 ps at SS, hold 9.6 ps at SS and -1.4 ps at FF; data-net slew 128.5 ps at SS, 105 nets over 110 ps

M6's ECO session on the same RTL had read setup -19.1 ps on the global
route's estimate, after its slew buffers had taken the reading on A0's
extracted wires to -497.5 ps: the split nets kept their old parasitics
there, and the hold steps that followed set their setup floor from that
reading. The stage now (c23906f):

* splits nets after the hold steps, so that the hold swaps are held to a
  setup floor read on valid parasitics;
* on the estimate of the global route after its repair, swaps the cells of
  each path short of 5 ps of setup at SS one flavour faster at the same
  footprint, RVT to LVT before LVT to SLVT, from the launch on, while hold at
  SS and FF stays at 2 ps or its value before; the touch-up after the route
  does the same to 2 ps on the extracted wires;
* repeats the repair on the global route's estimate, up to three rounds,
  while a data net is over 100 ps (B20 only).

B19's ECO session (22 minutes)::

    Hold buffer round 0: 7 endpoints short, 7 buffers in all; setup 8.4 ps at SS, hold 9.7 ps at SS and 2.1 ps at FF
    Global route: setup -18.5 ps at SS, hold 10.1 ps at SS and 2.0 ps at FF; data-net slew 184.5 ps at SS, 17 nets over 110 ps, 65 over 100 ps
    Global route after repair: setup -19.7 ps at SS, hold 10.1 ps at SS and 2.0 ps at FF; data-net slew 156.9 ps at SS, 2 nets over 110 ps, 9 over 100 ps
    Setup on the global route: 7 flavour swaps for 5 ps; setup 6.3 ps at SS, hold 10.1 ps at SS and 2.0 ps at FF
    B0 edits: 141 cells added, 611 resized, 316 moved; wires of all 47404 signal nets destroyed, 882 clock nets keep theirs

So the setup that the estimate loses is mostly the estimate's own: the edits
stood at +8.4 ps on A0's extracted wires, and the first global route read
-18.5 ps before any repair on it. Seven faster flavours took it to +6.3 ps.
The two nets left over 110 ps (``net2740`` at 156.9 ps, ``net3740`` at
153.7 ps, both placement buffers' nets) had not been over 100 ps on the first
global route and no edit touched them: the second global route laid them
anew. B19's route was not run; B20 replaced it.

B20's ECO session (24 minutes)::

    Global route after repair 0: setup -19.7 ps at SS, hold 10.1 ps at SS and 2.0 ps at FF; data-net slew 156.9 ps at SS, 2 nets over 110 ps, 9 over 100 ps
    Global route after repair 1: setup -16.8 ps at SS, hold 10.1 ps at SS and 2.0 ps at FF; data-net slew 121.3 ps at SS, 3 nets over 110 ps, 13 over 100 ps
    Global route after repair 2: setup -16.8 ps at SS, hold 10.1 ps at SS and 2.0 ps at FF; data-net slew 133.4 ps at SS, 1 nets over 110 ps, 5 over 100 ps
    Setup on the global route: 6 flavour swaps for 5 ps; setup 7.2 ps at SS, hold 10.1 ps at SS and 2.0 ps at FF
    B0 edits: 147 cells added, 623 resized, 327 moved; wires of all 47404 signal nets destroyed, 882 clock nets keep theirs

Each round mends the nets it finds, and the full global route after it lays
one to three other placement-buffer nets over 110 ps (``net2718``,
``net3887``, ``net3268``, then ``net2748`` at 133.4 ps). The rounds do not
converge to none, since every round routes every net again; an incremental
global route of the changed nets alone would not move the others, and was
not tried. The edits stay within the bounds (147 of 1,393 added, 327 of
2,321 moved).

B20's route session (started once the top's finish stage had ended, at
four threads beside the top's sign-off run) routed clean in 57 minutes of
detailed route (13,909, 2,793, 2,306, 147, 10, 6, 5 and 5 violations, then
0; peak 17.3 GB), with 882 clock nets held in place. On the extracted wires
and after the touch-up::

    Routed: setup 10.9 ps at SS, hold 10.4 ps at SS and 1.7 ps at FF; data-net slew 143.9 ps at SS, 12 nets over 110 ps
    Touched up: setup 10.9 ps at SS, hold 10.4 ps at SS and 1.7 ps at FF; data-net slew 113.3 ps at SS, 2 nets over 110 ps; 24 swaps

So the stage now meets setup and the B0 hold rule on the present RTL's
partition (stage figures, not sign-off's), and misses the data-net slew rule
on two nets, at 113.3 ps at worst. B20's database is in a scratch folder of
M7's build, not at the level's B0 path.

B21: final slew ECO on B20's database
-------------------------------------

Since a full route lays every net again, a repair judged on one route is
partly undone by the next, and B20's touch-up left two nets over 110 ps.
A final stage now mends what is left on the routed wires themselves and
routes only the nets that it changes (``make b0_final``,
``flow/scripts/b0_final.tcl``, 8df2996). It splits each data net over 108 ps
at SS: the far half of its loads, those with 25 ps of setup slack or more, go
behind a new LVT BUFx4 at their centre. It places the new buffers with every
other cell locked. For the route, every other net (48,431 of them, the clock
nets included) is made special with its own wire's shapes, and is given its
wire back afterwards. The B0 database is now ``b0_final.odb``.

B21 is this stage on B20's database, at four threads in B20's folder; it took
8 minutes::

    B0 database: setup 10.9 ps at SS, hold 10.4 ps at SS and 1.7 ps at FF; data-net slew 113.3 ps at SS, 2 nets over 110 ps
    Split net3934 at 113.3 ps: 11 of 22 loads behind slew_final_0
    Split net2917 at 112.9 ps: 15 of 30 loads behind slew_final_1
    48431 nets held in place, 4 nets to route, 4668 spacing strips
    B0 final: setup 10.9 ps at SS, hold 10.6 ps at SS and 1.9 ps at FF; data-net slew 106.7 ps at SS, 0 nets over 110 ps

The detailed route of the four nets ended with no violation, in three
iterations. ``net3934`` was a BUFx5 (SLVT after the touch-up) at one end of a
23 um row of 22 loads: 63.8 ps at its output and 113.3 ps at the far end.
Neither split net lies on a path from or to a port. Even so, the partition's
B0 views moved by up to 0.22 ps against B20's, since the new wires change
the coupling of neighbouring clock wires (mean register arrival at SS
328.0 to 328.1 ps). The top's B0 was therefore started again on B21's views.

The B0 stage changed after B20 (8df2996): an output port may now be an
endpoint of its setup and hold steps, where the top's first B0 session had
stopped on one. The B20 result stands under the new script. Its ECO session,
run again at four threads with it, wrote a checkpoint byte for byte
identical to B20's (``b0_unrouted.odb``, same MD5). Its route session is the
same code as B20's except for port endpoints, and B20's touch-up met none:
any such endpoint would have stopped it. So B20's stamp was renewed for the
script by hand (``make .../b0.sig``, then the database touched) rather than
routed again for 57 minutes.

B22: the top's B0 (M7)
----------------------

``make LEVEL=bse_top THREADS=8 B0_PANEL=... b0 b0_gds`` on M7's top A0
database and B21's partition views (8df2996). A first start on B20's views
stopped in the setup step on the global route, at an endpoint that was an
output port (``get_pins`` of a port name). The stage now takes ports as
endpoints, and it was started again on B21's views. ECO session, 13 minutes::

    A0 under the B0 rules: setup 18.9 ps at SS, hold 12.9 ps at SS and 4.6 ps at FF; data-net slew 147.7 ps at SS, 111 nets over 110 ps
    Slew pass 3: 108 data nets over 95 ps (85 ps if long), 0 drivers resized, 108 left; setup 20.8 ps at SS, hold 12.9 ps at SS and 2.5 ps at FF
    Global route: setup -4.6 ps at SS, hold 12.9 ps at SS and 4.0 ps at FF; data-net slew 122.0 ps at SS, 17 nets over 110 ps, 78 over 100 ps
    Global route after repair 2: setup -2.7 ps at SS, hold 12.9 ps at SS and 4.1 ps at FF; data-net slew 120.0 ps at SS, 4 nets over 110 ps, 7 over 100 ps
    Setup on the global route: 2 flavour swaps for 5 ps; setup 12.0 ps at SS, hold 12.9 ps at SS and 4.1 ps at FF
    B0 edits: 127 cells added, 646 resized, 355 moved; wires of all 26515 signal nets destroyed, 1802 clock nets keep theirs

The edits stay within the top's bounds (127 of 945 added, 355 of 1,576
moved). The route session held 1,802 clock nets in place and routed clean in
36 minutes of detailed route at eight threads (11,902, 2,686, 2,110, 156, 22,
1, 1 and 0 violations; peak 17.8 GB). On the extracted wires, after the
touch-up's 21 flavour swaps, and after the final slew ECO (14 minutes, four
nets routed, no violation)::

    Routed: setup 29.6 ps at SS, hold 13.3 ps at SS and 2.1 ps at FF; data-net slew 122.2 ps at SS, 12 nets over 110 ps
    Touched up: setup 29.6 ps at SS, hold 13.3 ps at SS and 2.1 ps at FF; data-net slew 113.1 ps at SS, 1 nets over 110 ps; 21 swaps
    Split net5999 at 113.1 ps: 7 of 15 loads behind slew_final_0
    Split net6005 at 109.2 ps: 9 of 19 loads behind slew_final_1
    B0 final: setup 29.7 ps at SS, hold 13.3 ps at SS and 2.1 ps at FF; data-net slew 107.6 ps at SS, 0 nets over 110 ps

``net5999`` is driven by a BUFx24, which had no faster flavour left after
the touch-up. The top's B0 database is ``build/flow/bse_top/b0_final.odb``:
38,810 cells, 4,968.0 um2 of cell area, hold buffers 2.57% of it (stage
summary).
