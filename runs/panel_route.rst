Panel routing, finish and ECO
=============================

The panel was routed from the balanced clock tree of run C1 with
``flow/scripts/route.tcl``, finished with ``flow/scripts/finish.tcl`` and
closed with ``flow/scripts/eco.tcl``, all at 8 threads. Slack is at SS with 5%
OCV and the committed uncertainties, hold at SS and FF, with parasitics
extracted by OpenROAD's extractor with the platform's rules, one set for both
corners.

R1: global and detailed route
-----------------------------

Global routing kept half of M2 for pin access, 0.3 of M3 and 0.15 of M4 to
M6, and ended without overflow (26.7% of the resources used). Timing on the
global route read SS setup -15.6 ps and hold -9.9 ps at SS and -10.9 ps at FF;
one round of repair on the global route brought it to +12.4 ps and +3.2 ps,
which let detailed routing start::

    Global route ss: setup -15.6 ps, hold -9.9 ps
    Global route ff: setup 269.2 ps, hold -10.9 ps
    Global route repaired: setup 12.4 ps, hold 3.2 ps

The router began with 17,351 violations and reached none after 24 passes, in
80 minutes. On the extracted layout, setup at SS was +6.0 ps, hold +6.9 ps at
SS and -1.1 ps at FF (one SRAM address pin), and 122 pins were over the
128 ps repair limit of data-net slew, 53 of them over the 160 ps of the
signed-off constraints (199 ps at worst, on the 84 loads of one placement
buffer's net).

The first filler step stopped with ``[ERROR DPL-0050] No fillers found for
RVTN``: the filler list held LVT cells only, and each gap needs a filler of
its neighbours' flavour. The list now holds the LVT, RVT and SLVT fillers.

R2: finish, first attempt
-------------------------

The finish stage repairs slew and hold on the routed layout and routes only
the nets whose pins changed. Its first form extracted the routed database
again inside the session before the repair. The router then met the
extracted wires as conflicts everywhere::

    Completing 100% with 1422003 violations.
    Error: checkConnectivity break, net sym_written[6]

Extraction rewrites the wires that it reads. The stage now reads the SPEF that
the routing stage wrote from the same database, and extracts only after the
final database is written.

R3: finish
----------

The repair added 14 buffers and resized 4 cells for 17 slew violations, and
262 hold buffers for 254 endpoints; 280 cells were new or resized, and only
they moved (19.6 um at most). The router started from 1,171 violations and
reached none in about 45 minutes. Slew is now within the 128 ps repair limit
but for nine pins (147 ps at worst), all within 160 ps, and hold is met
(+14.0 ps at SS, +9.3 ps at FF). Setup at SS fell to -28.4 ps on one
endpoint: the slew repair put two RVT ``BUFx16f`` buffers on a 74-load net in
the path from ``u_ingress.queue_head[1]`` to ``beat_tag[11]`` (90 ps between
them), and this stage does not repair setup.

R4: ECO
-------

The ECO stage swaps the logic cells of each failing path at SS to their SLVT
twins, which have the same footprint and pins, so that wires and fill stand.
The resizer's own setup repair crashed on the routed database with its
extracted parasitics, which is why the stage does its own swaps. One round
swapped 11 cells::

    Final: setup -28.4 ps at SS, hold 14.0 ps at SS and 9.3 ps at FF
    Round 0: 1 failing endpoints, 11 cells swapped to SLVT; setup 29.4 ps at SS, hold 14.0 ps at SS and 9.3 ps at FF

S1: first whole sign-off run
----------------------------

``signoff run signoff/bse_panel.toml`` on the R4 database and its GDS ended
in FAIL: 22 checks passed (among them routing, drc, lvs, equiv, rtl, gatesim,
electrical, clocks, coverage and mutants), and six failed::

    FAIL  parasitics   16 of 51383 loaded nets have no or partial parasitics (unrouted or open?): scan_in[4], ...
    FAIL  slack        hold/shift/SS: -0.049253 ns, scan_in[2] to u_beam_energy.g_port[2].g_chain[1].chain[167]$_DFF_P_/SI; 16 of 32894 endpoints miss
    ERROR power        the parasitics do not fit the layout (instance port_buffer_scan_in\[4\]4630:A not found)
    ERROR ir           (the same)
    FAIL  constrained  output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
    ERROR record       runs/signoff.csv has no row for bse_panel

The first four have two causes of our own. The scan stitch named its port
buffers after the port bit, with its brackets, so the instance names no
longer matched in the extracted parasitics. And the flow holds the scan
inputs in functional mode, so their paths to the first flop of each chain
were never timed or repaired: those flops are clocked about 35 ps after the
mean arrival that the shift-mode input budget refers to. The scan outputs
lack a functional output delay in the partition's constraints (listed in
signoff/pending); the record wants a run with ``--record``.

R5: ECO, second form
--------------------

The ECO stage now also renames the eight port buffers without brackets and
puts a chain of five LVT ``BUFx2`` after each scan input's port buffer, about
17 ps each at SS and 10 ps at FF. The 40 new cells are placed with every other
cell locked, and only their nets are routed again. The router started from
244 violations and reached none in six passes and 36 minutes. The stage
swapped the same 11 cells to SLVT.

S2 and S3: whole sign-off runs on R5
------------------------------------

S2 (with ``--record``, which wrote runs/signoff.csv) passed 25 checks,
parasitics, power and ir among them, and failed slack on eight endpoints::

    fail hold/shift/SS: -0.014351 ns (at least 0), scan_en to u_spatial_dft.even_r_partial[13]$_DFF_P_/SE; 8 of 32894 endpoints miss
    fail hold/shift/FF: -0.009712 ns (at least 0), scan_en to u_spatial_dft.even_r_partial[13]$_DFF_P_/SE; 8 of 32894 endpoints miss

The flow releases ``scan_en`` so that repair buffers its net, but cuts it as
a false path, so the scan enable's own hold in shift mode is never repaired.
The miss is listed in signoff/pending with its fix, a shift-mode hold pass
over the scan ports in the ECO stage; that reroutes the partition and rebuilds
the top, which this pass did not wait for. S3, the same database after the
listing, ended::

    SIGNOFF OPEN bse_panel (not signed off): 26 passed; open: slack, constrained; not applicable: frozen, antenna, rebuilt, levels, goals, faults

======================================== ==================== ====================
Figure                                   R1 (routed)          R5 (ECO)
======================================== ==================== ====================
Setup at SS                              +6.0 ps              +29.9 ps
Hold at SS                               +6.9 ps              +14.2 ps
Hold at FF                               -1.1 ps              +9.2 ps
Pins over 160 ps of slew                 53                   0
Router violations                        0                    0
Cells (fill and taps excluded)           52,994               53,310
Cell area                                8,191.8 um2          8,215.6 um2
Utilization of the core rows             0.622                0.624
SLVT share of cells                      3.7%                 3.7%
Hold buffers, share of cell area         9,021, 8.04%         9,283, 8.25%
Mean register clock arrival, SS and FF   337.6 and 199.3 ps   338.0 and 199.5 ps
======================================== ==================== ====================

The R1 figures come from ``build/flow/bse_panel/reports/7_route_summary.txt``,
the R5 figures from ``eco_summary.txt`` beside it. The route report's own
wire-length and router-count lines failed (``expected integer but got
"_b0073968177f0000_p_uint64_t"``, a pointer where the script expected a
length); the router count above is from the router's log.

E1: trial of the partition fixes on the R5 finish database
----------------------------------------------------------

Two fixes for the open items of S3 change inputs of every partition stage, so
they were tried first on a copy of R5's finish database, with ``eco.tcl`` at
4 threads in a scratch folder. The functional constraints now give the scan
outputs the 508 ps output budget of the other outputs. The ECO stage now times
``scan_en`` as in shift mode, from the mean register arrival with no delay,
and puts a ``BUFx2`` in front of every scan-enable pin within 10 ps of a hold
miss at SS or FF, one a round. Two rounds added four buffers; the router then
met 259 violations in its first pass and none after three more::

    Scan enable round 0: 8 pins short of the margin, 1 buffers in all
    Scan enable round 1: 30 pins short of the margin, 4 buffers in all

The second round's 30 pins are an estimate's artefact: a buffer inserted into
an extracted net leaves its other loads without wire parasitics, and so
faster. The ECO summary gave setup +29.9 ps, hold +14.2 ps at SS and +9.2 ps at
FF, as R5. ``signoff run`` of the partition's configuration with the
trial database in place of ``eco.odb`` and ``--only slack,constrained`` then
passed both checks, shift mode included::

    PASS  slack        36 of 36 items passed, 183 s
    PASS  constrained  19 of 19 items passed, 404 s
    figures: period_ns=1.017 setup_slack_ns=0.029883 hold_slack_ns=0.009152 timed_endpoints=55173

The partition's own database is not rebuilt by this trial: S3 stays its last
whole sign-off run until the partition runs again from its floorplan.

P8, P8c and P8d: the frozen RTL from synthesis
----------------------------------------------

The partition was rebuilt from synthesis on the frozen RTL with every fix
above (clock tree C2 of runs/panel_clock_tree.rst). Its global route read
setup +20.0 ps and hold -1.5 ps at SS and -8.1 ps at FF, and after the one
round of repair +32.3 ps and -12.2 ps, inside the stage's guard of -15 ps::

    Global route ss: setup 20.0 ps, hold -1.5 ps
    Global route ff: setup 263.5 ps, hold -8.1 ps
    Global route repaired: setup 32.3 ps, hold -12.2 ps

* P8 (8 threads) left 11,618 violations after the first router pass and
  3,512 after the second. In its third pass the kernel killed it for memory
  (``Out of memory: Killed process ... openroad.bin``, 18.8 GB resident):
  two top trials were routing beside it, three routers of about 18 GB each
  on a 48 GB machine. At most two routers now run at once.
* P8c reran the stage at 10 threads and came out the same up to the global
  route. The router reached one violation in its 17th pass and then held it:
  a short on M3 between VDD and ``net7899``, a hold buffer's net to the D pins
  of four ingress flops stacked in one column, at (137.844, 113.113) where
  the column meets a rail's via stack. The passes after the 17th took from
  15 seconds to 10 minutes each, and the 53rd had run for over an hour when
  the run was stopped.
* The router now stops after 24 passes (``route.tcl``, ``route_top.tcl``),
  and the finish stage moves the cell of such a leftover's signal net that
  stands nearest the violation four sites east, so that legalization and
  the finish stage's router settle it. Read on P8c's last report, the step
  picks ``u_ingress.g_entry[3].entry_n[65]``.

P8d: the router's pass limit, and DRT-1231 in the finish stage
--------------------------------------------------------------

P8d reran the route stage at 10 threads with the pass limit. The router ended
its 24th pass on the same single short as P8c, and the stage's summary read
setup +31.7 ps, hold +10.7 ps at SS and -1.0 ps at FF, 49,775 cells, 5.69% of
the cell area in hold buffers and 4.4% SLVT.

The finish stage moved ``u_ingress.g_entry[3].entry_n[65]`` four sites east,
repaired 43 slew violations (36 buffers, 17 resized cells) and 377 hold
endpoints (375 buffers), and destroyed the wires of the nets of the 429
new or resized cells. The router's incremental run then stopped in its first
pass::

    [ERROR DRT-1231] Pin u_beam_energy.g_port\[3\].g_chain\[1\].chain\[203\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_despread.g_group\[0\].odd_chain\[89\]$_DFF_P_/SE does not have access point
    Error: finish.tcl, 136 DRT-1231

Neither flop had moved, and their scan-enable nets (``net729``, ``net1214``)
still had their wires: the router raises this error when none of a pin's
access points lies inside the routing window that holds the pin, which its
incremental run met here on nets that no repair had touched. Destroying the
wires of every net beside the changed cells (3,267 nets), and then beside
each named pin's cell, gave new such pins in later attempts
(``u_beam_filter.stage2_decoded[15]``, then
``u_spatial_dft.g_acc_lane[1].g_acc_k0[2].odd_real[11]``), and each retry in
the same session carried the failed attempt's wires along (23,268 violations
after the first pass, against 11,618 in the route stage). That run was
stopped.

The finish stage now follows a failed incremental route with a full one:
every signal wire is destroyed, the global route's guides stay, and the
stage's script runs again in a new process on that unrouted checkpoint. The
ECO stage's scan input hold chains, their repeaters and the scan-enable hold
buffers moved into the finish stage's repair, so that one route serves both;
the ECO stage keeps the SLVT swaps and the supply via copies, which need no
routing. The rerun of the finish stage put in 40 scan hold buffers, one scan
input repeater and 9 scan-enable hold buffers beside the repair (487 new or
resized cells), met DRT-1231 on the same two pins, and went on to the full
route::

    Incremental route stopped on DRT-1231; wires of all 44215 signal nets destroyed, routing in full in a new session

The full route took 24 passes in 2 h 35 min at 10 threads and did not
converge: 18,774 violations after its first pass, 4,937, 4,067, 1,410,
1,111, 894, 849, 846, 773, 757, 513, 423, 361, 314, 311, 310, 247, then 1,721
in the 18th (the router's rip-up pass) and 378, 220, 167, 144, 140 and 139,
and 119 in the report. The route stage had reached one violation in 17 passes
of the same router. 112 of the 119 lie in one 20 um square, x 120 to 140 um
and y 100 to 120 um, by the ingress entry registers at the north edge, where
the leftover short of P8c and P8d stood too: that 10 um bin holds cells at 88%
of its area, 277 of them hold, slew and scan repair buffers of the route and
finish stages (the panel's densest bin; read on the unrouted checkpoint). The
finish stage's own hold repair put 375 buffers in, against a margin of 10 ps
(377 endpoints, all but a few with positive slack below the margin; the
routed database's worst hold was +10.7 ps at SS and -1.0 ps at FF before it).

The kinds of the 119: M3 spacing 18, M5 end-of-line keep-out 18, M3 shorts
15, M4 end-of-line keep-out 12, M2 end-of-line keep-out 9, M5 shorts 6, M3
end-of-line keep-out 6, V5 cut spacing 5, M6 shorts 3, M4 shorts 3, and 24
more of other kinds.

The finish summary (P8d): setup +30.7 ps, hold +14.9 ps at SS and +1.5 ps at
FF, 50,236 cells, 7,988.1 um2 of cells (utilization 0.609), 4.4% SLVT, hold
buffers 6.00% of the cell area, 40 scan hold buffers, 9 scan-enable hold
buffers, one scan input repeater.

The finish process waited beside its restarted route with 18 GB of its own;
it was stopped by hand so that the top's trial T12 could route beside the
partition, and the restarted process wrote the finish stage's results alone
(the stage's script does not need its parent once the restart runs).

.. image:: pictures/bse_panel_p8d_violations.png
   :width: 700

P8d's finish database drawn by ``scripts/layout_picture.py`` from
``final.def``, with the 119 violations of ``final_drc.rpt`` in magenta: all
but seven stand in the square under the north edge at x 131 to 140 um, among
the ingress entry registers (flops dark blue, SRAMs grey).

Read on P8d's finish database, the 14 x 10 um rectangle at x 128 to 142 um
and y 106 to 116 um holds 984 cells: 441 hold buffers, 94 ingress entry
registers, 84 input port buffers, and the rest. Traced back through their
chains, 246 of the 441 hold buffers start at an input port or its port
buffer, 167 at an ingress register (entry, record or written flags) and the
rest at the pilot and symbol registers. The input budgets' minimum delay is 0
from the mean register arrival, and the ingress registers' clocks come later
than the mean (368.5 ps for its 747 registers against 357.5 ps for all
10,800 at SS, read with ``final.spef``), so the input bits take chains of
buffers beside their pins, 10 ps of margin and 5 ps of uncertainty on top.
Clocking those registers no later than the mean, or spreading the chains, is
the next run's first change (review R37).

P9: hold repair with the kit's delay cells
------------------------------------------

P8d's square by the ingress entry registers held chains of two and three
LVT BUFx2 hold buffers, about 11 ps each at FF: on P8d's tree-stage database
the 25 x 21 um rectangle at x 120 to 145 um and y 100 to 121 um held 958 hold
buffers beside 389 ingress cells and 140 input buffers. The flow keeps the
kit's weak ``*xp*`` cells out of repair, the delay cells ``HB1xp67`` to
``HB4xp67`` among them. ``HB4xp67`` gives about 29 ps at FF (the LVT FF
table at its smallest load) for 1.4 times BUFx2's area, and the resizer picks
hold buffers by delay per area. Since 9437a87 every hold repair of the flow
(``repair_hold`` in ``corners.tcl``) allows the delay cells for its own
duration. On P8d's tree-stage database a repair to the same 10 ps margin put
in 193 HB4xp67 where BUFx2 took 195, so paths that need one buffer still take
one; the change tells where chains stood.

P9 ran the partition from its tree stage on the frozen RTL
(``make LEVEL=bse_panel eco gds views picture THREADS=10``, commits 9437a87
to c49dc24 for the finish stage):

* Tree stage: 4,636 hold buffers, 472.5 um2, 5.93% of the cell area; setup
  +13.8 ps, hold +11.2 ps at SS and +5.1 ps at FF. The rectangle above now
  holds 556 hold buffers against 958.
* Route stage: the router reached zero violations in its eighth pass, 35 min
  at 10 threads (10,109 after the first pass, then 2,236, 1,676, 83, 6, 1, 1,
  0; P8d's route stage ended its 24 passes at one). Setup +20.8 ps, hold
  +11.1 ps at SS and +2.5 ps at FF, 48,467 cells, 8,000.1 um2, hold buffers
  6.26% of the cell area, 4.5% SLVT, router 0.
* Finish stage: 31 slew buffers and 6 resized cells, 170 hold buffers for 163
  endpoints, 40 scan hold buffers, one scan input repeater and 8 scan-enable
  hold buffers, 264 new or resized cells. New cells now stand one site clear
  of their neighbours (c49dc24). The incremental route still stopped on
  DRT-1231, at ``u_beam_filter.stage2_decoded[15]``'s scan-enable pin, a flop
  that no repair had moved, so the padding does not prevent it; the stage
  went on to its full route.
* The full route reached zero violations in its eighth pass, 31 min at 10
  threads (10,204 after the first pass, then 2,284, 1,746, 116, 16, 1, 1, 0;
  peak 19.4 GB). Finish summary: setup +21.5 ps, hold +11.1 ps at SS and
  -1.9 ps at FF, router 0. The short endpoint was
  ``u_despread.g_group[1].odd_chain[498]``'s scan input, fed straight from
  ``round_sums[57]``'s output: the finish stage had repaired hold on the
  wires before its full route.
* ECO: the stage stopped on that hold miss, and now mends such a path by RVT
  twins of its cells, the launching flop included, where hold rises and setup
  stays at 5 ps or more (01e7a6e, then 202553e, which reads the paths before
  any swap; the first version crashed). One swap, ``round_sums[57]`` to
  ``SDFHx1_ASAP7_75t_R``, took the endpoint to +5.8 ps. No SLVT swap; 5,162
  supply via copies. ECO summary: setup +21.5 ps, hold +13.5 ps at SS and
  +2.3 ps at FF, 48,717 cells, 8,023.5 um2 (utilization 0.612), 4.5% SLVT,
  hold buffers 6.46% of the cell area. GDS, views and picture followed in the
  same make run.

S7 and S8: whole sign-off runs on P9
------------------------------------

S7 (``signoff run signoff/bse_panel.toml --record -j 6`` on P9's first ECO
database, 202553e) found routing, drc and lvs clean: their three pending rows
of S5 failed only as having nothing left under them, and were removed.
Three items failed:

* electrical: two pins at 162 ps against 160 at SS, ``wire2586/A`` and
  ``hold9735/Y``, on one net that a delay cell drives, its wire lengthened by
  the finish stage's full route after the stage's slew repair;
* clocks: 68.3 ps against 60 at TT on four register clock pins
  (``beat_tag[1]`` and three others), hung straight on two trunk BUFx16f of
  the ingress beat clock (73.6 ps at SS in the flow).

S7 was stopped once the ECO stage was rerun under it, after its drc, ir,
power and function checks had ended. The ECO stage now also gives a data net
over 150 ps at SS its driver's SLVT twin (``hold9735`` to
``HB4xp67_ASAP7_75t_SL``: 162.4 to 113.7 ps, 9c9af80), and a clock buffer
driving a register clock pin over 62 ps at SS its SLVT twin (both trunk
buffers: 73.6 to 70.9 ps, the wire being most of it; 99c9939). Timing after
the ECO: setup +21.5 ps, hold +13.5 ps at SS and +2.3 ps at FF.

S8, the same command on that database (99c9939, pending file of 8ced9a1), recorded in
runs/signoff.csv::

    SIGNOFF OPEN bse_panel (not signed off): 26 passed; open: clocks

* slack 36 of 36: setup +21.5 ps at SS, hold +2.3 ps (FF), both modes;
* routing, drc (the deck on 41 of 204 windows), lvs, electrical, grid,
  macros, equiv, rtl, gatesim, bench, coverage and mutants pass;
* ir: 0.098% on VDD, 0.077% on VSS (limit 1%); power 39.08 mW at TT on the
  workload;
* clocks stays open on its pending row: the four pins read 67.3 ps at TT.
  The cure is in the tree stage (a leaf buffer for registers hung on a trunk
  buffer) and needs the partition's next run from there.

After S8: slow leaves in the partition's tree stage
---------------------------------------------------

The four clock pins of S8 stand below two BUFx16f leaves of the ingress beat
clock, whose 7 and 12 registers spread along the north edge. ``cts.tcl``
now upsizes a leaf whose registers read over 60 ps at SS and splits a
BUFx16f that still does: the far half of its registers gets a copy of the
buffer at its middle, fed from the leaf's own input net. Run on P9's
placement as the tree stage alone (scratch, 4 threads), it split five leaves
of the beat clock (83.7, 74.5, 64.7 and 60.1 ps before, one copy split
again), and the worst clock-pin slew at SS after the stage fell from 83.1 to
51.2 ps; setup +18.0 ps, hold +11.2 ps at SS and +5.1 ps at FF. No route has
been run with it; it enters at the partition's next run from the tree stage,
which the top's then follows.

S11: the partition's sign-off run on its re-streamed GDS
--------------------------------------------------------

The GDS stage's change (4f473fc) streamed the partition's GDS again from the
same ECO database after S8, so the top's levels check in S10 found no run
that had judged that file. S11, the same command as S8 on the new file,
ended as S8 did::

    SIGNOFF OPEN bse_panel (not signed off): 26 passed; open: clocks

with the same four clock pins at 67.3 ps at TT. A run of the top's levels
check alone on it (``signoff run signoff/bse_top.toml --only levels --out
build/signoff/S12_levels``, so no sign-off) now reads the partition as open,
not failed: ``bse_panel: build/signoff/bse_panel/report.json says OPEN``.

P10: the partition with the slow-leaf split (under way)
-------------------------------------------------------

``make LEVEL=bse_panel eco gds views picture THREADS=10`` from 1d73605,
from the tree stage. The tree stage split the same five beat-clock leaves as
the trial above (worst clock-pin slew 51.2 ps at SS). The route stage's
router reached zero violations in its eighth pass, 31.8 min (9,852 after the
first pass, then 2,301, 1,655, 116, 21, 3, 3, 0). Route-stage summary: setup
+22.6 ps, hold +3.8 ps at SS and -2.0 ps at FF (the finish stage repairs
hold next), worst clock-pin slew 45.7 ps at SS against 73.6 ps on P9's,
48,513 cells, hold buffers 6.31% of the cell area.

The finish stage's incremental route stopped on DRT-1231 again, and its full
route reached zero in its eighth pass, 33.9 min (10,284 after the first pass,
then 2,420, 1,689, 90, 20, 2, 2, 0). The ECO stage found nothing to swap.
ECO summary: setup +19.5 ps, hold +14.5 ps at SS and +1.3 ps at FF, worst
clock-pin slew 47.4 ps at SS, 48,760 cells, 8,029.7 um2, hold buffers 6.51%
of the cell area. GDS, views and picture followed.

S13 (``signoff run signoff/bse_panel.toml --record -j 10`` on P10, aaec002)
passed every check but one, clocks, which failed only as its pending row had
nothing left under it: the four clock pins of S8 are under the limit. The
row was removed and the run repeated as S14.

S14, the same command with the row removed (08bf583), recorded in
runs/signoff.csv::

    SIGNOFF PASS bse_panel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +19.1 ps, hold +1.3 ps (FF), worst clock-pin slew 40.7 ps at TT
(limit 60), IR drop 0.098% on VDD, power 39.12 mW at TT on the workload.
The top was built on P9's views (R1); it runs again on P10's.
