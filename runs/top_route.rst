Top clock tree and routing
==========================

The top was placed, given its clock tree and routed around the four
partitions' views of run R5 (``build/flow/bse_panel/views``: abstract, and a
timing view each for SS and FF written in sessions of their own).
``flow/scripts/cts_top.tcl`` builds the tree, ``route.tcl``, ``finish.tcl``
and ``eco.tcl`` are the partition's, at 8 threads. Slack is at SS with 5% OCV
and the committed uncertainties, hold at SS and FF.

Trial runs on the views of run R4
---------------------------------

Two trial runs on the views of R4 found three faults in the first tree script
before the top's real run.

* The table SRAMs are clocked through their own clock gates (the RTL's
  ``u_memory_gate``), not from the free clock as in the partition. The first
  script hung them on the free register tree, which would have removed the
  gate. Each SRAM now takes its clock below its own gate.
* Its clock buffer stood beside the gated tree's leaf and drove 113 um of wire
  into the pin in the macro's far corner (98 ps at SS, hold -104 ps at the
  SRAM inputs). It now stands at the pin.
* With ``test_mode`` released in the flow, as the partition releases
  ``scan_en``, every path from ``rst_n`` through the scan reset bypass came
  into the flow's view, 583 ps short against the output budgets after the
  tree. ``test_mode`` only drives that bypass (three cells), so the top's flow
  now holds it as sign-off's functional mode does.

The first global route of the trial read hold -164.9 ps at SS. The worst
path ended behind ``u_apb_regs.u_table_word_gate``: the tree builder had
rooted the gated subtree near its registers and left the ``ICGx1`` by its
enable logic, so that the gate drove 20 fF of wire (146 ps, 316 ps of slew).
The script now moves every gate beside its subtree's root buffer (189 gates),
and the worst such gate output then took 38 ps. The same path was still
-142 ps, now from a leaf buffer that drives six registers over a long wire
(93 ps, 280 ps of slew at global route, against 87.5 ps of the largest clock
pin slew that placement parasitics show).

T3: clock tree
--------------

The partitions' clock pins are fed by a branch of their own: a root buffer
below the clock port, a trunk buffer and a pair buffer for each pair of
partitions, and a buffer beside each pin, all LVT ``BUFx16f``. The pins are
clocked at about 253 ps at SS, and the partitions' registers, 338.0 ps below
their pins (run R5's mean), at 591 ps. Nine ``BUFx4`` in front of the
register tree's root brought the top's mean register arrival to 581 ps::

    Partition pins 257.7 ps, internal 338.0 ps, target 595.7 ps; top registers 357.1 ps
    Top registers 581.3 ps after 9 root delay buffers; partition registers 565.9 ps

======================================== ====================
Figure (placement parasitics)            T3
======================================== ====================
Setup at SS                              +21.7 ps
Hold at SS and FF                        +12.2 and +5.6 ps
Mean register clock arrival, SS and FF   577.5 and 335.4 ps
Register clock arrival at SS (late)      425.4 to 643.0 ps
Largest clock-pin slew at SS             87.5 ps
Delay buffers for balancing              308 (clk and pclk)
Hold buffers, share of cell area         4,296, 6.40%
Cells, cell area                         39,656, 4,914.0 um2
SLVT share of cells                      4.6%
======================================== ====================

The spread of 218 ps between the top's earliest and latest registers was
first read as the tree's main weakness. It is not one tree's spread: the
stage's summary takes the registers of both clocks, and the APB registers on
``pclk`` arrive near 430 ps. Read per clock on a rebuild of the same tree
(the trial of 50f37f1, at 4 threads), the registers on ``clk`` arrive
between 601.1 and 650.1 ps at SS on placement parasitics, 610.4 to 631.3 ps
from the 5th to the 95th percentile. The latest are join FIFO entries of the
beam sorter, each behind its own clock gate.

T4: global route
----------------

The first T3-based routing run (``route.tcl``, one round of repair) read setup
-122.2 ps and hold -111.6 ps at SS on the global route, without overflow
(6.4% of the resources used). Repair buffered 440 nets for slew (727 buffers),
met setup, and then put in 416 hold buffers for 901 endpoints; after the
incremental route setup was -57.6 ps again and the stage stopped before
detailed routing, as its guard demands. The worst path was the reset input's
bounded path into its synchronizer, whose input delay refers to the registers'
mean arrival (581 ps) while the bound ignores clock latency::

    Global route, first repair: setup -57.6 ps, hold -3.5 ps

The top now routes with ``route_top.tcl``, which repairs a second time, setup
first, then hold (159 more hold buffers)::

    Global route repaired: setup 6.5 ps, hold 9.8 ps

T5: first detailed route, stopped
---------------------------------

Detailed routing then started from T4. Its first pass ended after about 40
minutes with 18,886 violations, against 17,351 for the whole partition in 11
minutes, and the second pass began no better; the run was stopped. One fault
was found in the partition's abstract: the view blocks each layer that the
partition uses with one rectangle over the whole die, and on M5 that
rectangle also covered the 349 signal pins on the north and south edges
(0.084 um deep)::

    PIN nrg_valid ... LAYER M5 ; RECT  143.808 118.176 143.832 118.26 ;
    OBS ... LAYER M5 ; RECT  1.08 0 160.056 118.26 ;

The view now clears the obstruction 0.2 um from the die edge on the pin
layers (``abstract_routed.tcl``); in that band the partition has only the
pins' own stubs. The timing views are unchanged, byte for byte.

T6: second routing run, on the cleared abstract
-----------------------------------------------

The top ran again from its floorplan (cc3fb56). Placement and the clock tree
came out as in T3. The global route read setup -30.1 ps and hold -109.1 ps at
SS; after the first round of repair setup was -69.5 ps, after the second
+2.8 ps with hold +10.0 ps::

    Global route, first repair: setup -69.5 ps, hold -5.1 ps
    Global route repaired: setup 2.8 ps, hold 10.0 ps

The first pass of detailed routing grew as in T5 (5,082 violations at 30% of
the die, 9,698 at 70%, against 5,448 and 10,008), so the blocked pins were not
the main cause. The run was stopped in its second pass.

T7: the same route, to convergence
----------------------------------

The routing stage now keeps its repaired global route (``7_groute.odb``) and
has the router write its violations after every pass. T7 reran the stage of
T6 unchanged at 8 threads and came out the same up to detailed routing
(setup +2.8 ps, hold +10.0 ps). This time the router ran on for six passes
and three hours. It converges, but slowly, and the run was stopped in its
sixth pass to give its cores to the partition's rerun:

============ ============ ======================
Pass         Violations   Minutes (about)
============ ============ ======================
1            14,348       30
2            4,074        55
3            3,200        30
4            726          30
5            374          25
6            310          25
7            272 at 70%   stopped
============ ============ ======================

The reports name the cause. The violations are metal spacing, end-of-line
and shorts on M2 to M4 between signal wires and the rails' via stacks, and
after the fourth pass four in five lie in the 16 um band of rows just above
the partitions' north edges (y from 124 to 140 um), against 55% after the
second:

============ ========= ========== ========= ===============
After pass   All       In band    Share     With VDD or VSS
============ ========= ========== ========= ===============
2            4,397     2,436      0.55      1,467
3            3,524     2,011      0.57      1,125
4            776       631        0.81      162
============ ========= ========== ========= ===============

(The report of a pass also lists the router's rechecks, so its count is a
little above the log's.) That band holds the beam sorter's four join FIFOs,
whose 32 entries each have their own clock gate and a two-leaf tree, the
partitions' port buffers and most hold buffers. Placement packs it: in
10 um bins the cell area reaches 0.86 of the rows there after the clock tree
(0.62 on average in the partition), against 0.55 asked of the placer, since
the hold and repair buffers are legalized next to their loads.

.. image:: pictures/bse_top_route_violations.png
   :width: 700

The picture shows the placement of T7's repaired global route with the 317
violations left after the fifth pass in magenta: four clusters, each in the
dense cells against a partition's north edge. It was drawn by
``scripts/layout_picture.py`` from a DEF written of ``7_groute.odb``, with the
partition's abstract and ``reports/7_route_drc.rpt-5.rpt`` as arguments.

T8: padded placement, first pass
--------------------------------

A scratch run (4 threads, scripts copied outside the repository) padded every
cell by two sites on each side in global and detailed placement, at the same
density. The densest 10 um bin fell to 0.70, and 7 bins were over 0.6 against
20. The global route read setup -73.7 ps and hold -32.2 ps, and after the two
rounds of repair +12.4 ps and +1.5 ps, in 13 minutes instead of 30. The
router's first pass ended with 12,407 violations against T7's 14,348. A
second run of the router from the same global route, at 4 threads, repeated
that first pass and was in its second when this was written, so whether the
padded placement converges faster is not known yet.

T9: padding and density 0.40, stopped in global route
-----------------------------------------------------

The same padding with the placer's density at 0.40 met setup (+8.2 ps) and
hold (+12.2 ps at SS) after the clock tree, but its first global route was
still removing overflow after 35 minutes (140 overflow iterations, four clock
nets' non-default rules dropped) and was stopped. Where it overflowed was
not read, since the global router writes its congestion report only at its
end.

T10: the gated clock nets without a non-default rule
----------------------------------------------------

Read again, T7's router reports name the clock: after its fifth pass, 223 of
the 317 violations had a clock net among their sources, mostly
``clknet_0_u_beam_sorter.g_join[N].u_join_fifo.g_entry[N].entry_clk`` and the
gate outputs above them (in the report of the second pass, 864 of 3,524). The
tree builder gives every subtree's root net a non-default rule of double
spacing, the gated subtrees too; the 124 join FIFO entries, each with its own
clock gate, then put 248 such nets into the few 10 um bins above the
partitions' pin clusters (457 nets with the rule in all after T7's tree).

``cts_top.tcl`` now takes the rule off every net at or below a clock gate
(a gated subtree spans one leaf cluster, at most 30 um) and keeps it on the
free trees of ``clk`` and ``pclk`` and on the partitions' branch::

    Non-default rule taken off 417 gated clock nets, kept on 35

T10 is a scratch trial of that script on T7's placement and R5's views, at
3 threads beside the partition's rerun. Up to the global route it came out
as T7 did, a little better repaired:

========================================== ================ ================
Figure                                     T7 (8 threads)   T10 (3 threads)
========================================== ================ ================
Global route, before repair, SS            -30.1 / -109.1   -46.7 / -67.1
(setup / hold, ps)
Global route repaired (setup / hold, ps)   +2.8 / +10.0     +17.5 / +10.0
Global route overflow                      0                0
Router pass 1: violations, minutes         14,348, 36       12,057, 28
Router pass 1: CPU time                    2 h 38 min       1 h 21 min
Router pass 2: violations, minutes         4,074, 55        2,461, 32
========================================== ================ ================

At under half the threads, each pass took less time than T7's and left
fewer violations; the CPU time of the first pass halved. The router spent
T7's late passes in a few workers around the join FIFOs' clock nets (pass 5:
40 minutes of CPU in 19 of wall time), which is what the rule's removal
relieves.

A second trial beside it, the same script with the placer's density at 0.45
instead of 0.55, was stopped in its first router pass: with three routers on
the machine (about 18 GB each) the kernel killed the partition's rerun P8 for
memory, and this trial gave its memory to the partition's restart.

T10 went on through the finish and ECO stages (the committed scripts, copied
to the scratch folder, at 4 threads), on the same views:

* The router reached zero violations in its eighth pass, 85 minutes after
  it began; the routed stage read setup +12.5 ps, hold -0.4 ps at SS and
  -2.0 ps at FF. Its reports stopped on the wire length, which this OpenROAD
  hands to Tcl as a pointer; ``route_top.tcl`` no longer reports it.
* Finish repaired 150 slew violations (151 buffers) and 102 hold endpoints
  (103 buffers) on the extracted layout; its router reached zero again.
  Setup was then -35.0 ps at SS on one path, from a selection record register
  in the strip's centre through eight buffers to ``u_panel3/sym_data[10]``, the
  farthest partition's pin; hold +9.2 ps at SS and +7.6 ps at FF.
* The ECO stage swapped the 8 logic cells of that path to SLVT (setup
  +33.5 ps), renamed 37 port buffers and put 185 scan hold buffers on the
  37 scan inputs.

After finish the top had 42,891 cells of 5,202.5 um2, 4.6% of them SLVT, and
6,696 hold buffers, 9.41% of the cell area: 4,324 came with the clock tree's
repair and 2,269 more with the global route's. Most of them sit on short
register-to-register paths inside the beam sorter (1,752 hold-buffered
endpoints) and the gather unit (864). A tree balanced to the latest leaf group
instead of the 90th percentile (386.8 against 379.0 ps) was tried on the same
placement and put in more hold buffers after the tree (4,490), so the share
is not a balancing target's artefact; it is listed as a risk to the limit of
10%.

S4: whole sign-off run of the top on T10 (trial)
------------------------------------------------

``signoff run signoff/bse_top.toml -j 6`` ran whole in a second worktree of
fc34e04 whose ``build/`` pointed at T10's scratch folder and at R5's partition
views and GDS; T10's GDS was streamed by the Makefile's gds commands, run by hand with
R5's partition GDS (30 s, 302 MB). It is the top's first
sign-off run on a layout, on partition views that the frozen partition will
replace, so no pending row rests on its figures except where the run could not
judge. The lock check was not applicable there (no lock beside that
worktree). It took 63 minutes and ended::

    SIGNOFF FAIL bse_top (not signed off): 19 passed; failed: structure, crossings, power, ir, drc, slack, clocks, electrical, levels, record

=========== ==============================================================
Check       What failed, and what follows
=========== ==============================================================
structure   ``apb_paddr[1:0]`` unread: the interface note ignores them;
            now listed under ``[[allow]]`` (22b2e00)
crossings   no ``[[crossing]]`` entries for the clk-pclk handshakes and
            resets; now listed, and ``--only crossings,structure`` on the
            same layout passed both (12 of 12, 7 of 7)
slack       shift mode, setup -5.35 ns at SS from ``scan_en`` to 6,133
            clk flops: the shift constraints give ``scan_en`` a pclk copy,
            and the 1000 ps pclk-to-clk crossing bound took it with its
            3000 ps input delay. Not fixed: cutting the other clock's
            copy by false paths passed slack on S4's layout but left the
            crossings without a bound (the early constrained check failed),
            and a 10 ns bound on ``scan_en`` breaks the locked 1 ns
            ceiling on set_max_delay (the early sdc check failed); the
            constraints are back as in S4 and the miss stands.
            The same path shows a chain of
            about 40 placement buffers in series on ``scan_en`` (3 ns)
electrical  data slew over 160 ps on 53 pins at SS, worst the table
            SRAM's ``wd_in[127]`` (520 ps) and a scan hold buffer's input
            (532 ps); not repaired yet
clocks      clock-pin slew at TT 86.2 ps against ASAP7's 60 ps on 28 of
            5,944 pins, in the gather unit's capture registers
drc         5,177 markers of M4.W.3 (even multiple of the minimum width on
            vertical M4) in the top cell near (254.7, 121.7), inside the
            second partition's outline below its north edge; not read
            further yet
power, ir   stopped: the locked top limits give fakeram_256x64 a macro
            power, and that macro stands only inside the partitions
            (signoff/pending)
levels      no run of the partition's own judged this partition GDS
            (expected for the trial)
record      the trial's figures are not in runs/signoff.csv (not recorded)
=========== ==============================================================

Passed: size, design, equiv, bench, coverage, rtl, gatesim, mutants, lvs,
grid, placement, macros, routing, parasitics, corners, constrained, sdc,
exceptions and goals.

.. image:: pictures/bse_top_t10_route.png
   :width: 700

T10's GDS with the four partitions' layouts merged, drawn by
``flow/scripts/picture.py``; the power mesh on M7 to M9 covers most of it.

After S4: causes and fixes (trials shiftA, shiftB, T11)
-------------------------------------------------------

Each open item of S4 was traced on T10's databases and GDS before the top's
next run.

* **Shift-mode setup from scan_en.** The crossing bound now applies between
  the two domains' registers (``all_registers -clock``), and ``scan_en`` is
  an input on ``clk`` alone, held to one shift period into the ``pclk``
  flops with its hold check kept (doc/integration.rst, Test). On T10's
  layout, ``--only slack,constrained,sdc,exceptions`` (trial shiftA) and
  ``--only crossings,constrained,sdc,exceptions`` (trial shiftB) passed every
  item: slack 36 of 36, crossings 12 of 12 (52fd637).
* **Data slew at the table SRAMs.** Synthesis maps each constant to one tie
  cell; one ``TIELOx1`` held the 36 unused write-data bits of both tables
  across the strip (``wd_in[127:110]``, 520 ps at SS). The top's tree stage
  now runs ``repair_tie_fanout`` once the tree stands, so each load gets a tie
  cell beside it (T11: 36 tie cells where T10 had one).
* **Data slew at a scan hold buffer.** ``scan_in[34]``'s port buffer stands
  on the west edge (x = 1.6 um) and its chain's first flop at x = 347 um; the
  ECO stage's hold chain went next to the flop and left 345 um of wire on the
  port buffer (532 ps). The ECO stage now puts LVT ``BUFx4`` repeaters at
  most 80 um apart on any scan input wire over 80 um long (read on T10's ECO
  database: 12 repeaters for the three worst inputs).
* **APB clock root.** ``pclk`` enters at (0, 189.7) and the tree builder put
  its root buffer at x = 309 um: 433 ps of slew at the root's input on S4's
  list. The tree stage now puts a ``BUFx16f`` beside a clock port whose root
  is over 80 um away, and ``BUFx16f`` repeaters at most 80 um apart on the
  way (T11: 6 for ``pclk``, none for ``clk``).
* **Clock-pin slew at TT.** The leaf buffer ``clkbuf_3_3_0`` of gather
  capture word 0 stood at x = 216.6 um, 88 um west of its eight registers
  (x 296.7 to 304.6), with the tree builder's dummy load beside it: the
  builder places a gated subtree's buffers on its branch points. The tree
  stage now moves a leaf buffer over 20 um from the middle of its registers
  there (with its dummy loads), and splits a leaf whose registers span over
  45 um into runs of at most 30 um, each run's copy fed from the leaf's own
  input net so that every register keeps its depth. T11 moved 15 leaf
  buffers and made 6 copies; the capture registers left the list of the
  worst clock pins, and the worst at SS after the tree is 92.5 ps on a
  ``pclk`` leaf (T10: 93.2 ps, and that leaf passed S4's TT limit).
* **M4.W.3.** The markers are not near one place: ``drc/violations.txt``
  holds them across all four partitions. Each is the end edge, 96 nm long,
  of a via's M4 pad on an SRAM supply pin: the partition's grid connects
  its M5 straps to the SRAMs' 96 nm M4 pins, and the grid generator sizes
  the pad to the pin, 4 times the 24 nm minimum, an even multiple that the
  deck's rule forbids. The partition's own run S3 passed drc because sign-off
  samples a die of this size in windows and none fell on such a via. The
  ECO stage now replaces every supply via with an even-multiple M4 pad by a
  copy with a 72 nm pad and one row of cuts, inside the pin (5,162 vias in
  the partition, both kinds that the grid made).

T11 is the top's tree stage of 709d1b9 run on T10's placement at 4 threads in
a scratch folder (``6_cts`` only): setup +20.1 ps, hold +12.0 ps at SS and
+7.0 ps at FF, 39,716 cells, hold buffers 6.38% of the cell area (T10:
+21.7, +12.2, +7.0 ps, 6.44%).

T12: the top on the frozen partition's route-stage views (trial)
----------------------------------------------------------------

While the partition's finish stage rerouted, the top ran from its floorplan
in a second worktree of 8f9d807 at 5 threads, on views written from P8d's
route-stage database (``7_route.odb`` and its extraction, one session a
corner, by the flow's ``abstract_routed.tcl``) and that database's GDS. The
partition's final views differ from these by the finish stage's repair, so
T12 judges the top's flow, not the top's final figures.

* Tree stage: 6 repeaters from the ``pclk`` port, 14 leaf buffers moved to
  their registers and 5 copies, 36 tie cells; the top's registers at
  562.1 ps after 9 root delay buffers, against 553.4 ps for the partitions'
  registers. After repair: setup +24.5 ps, hold +11.1 ps at SS and +5.7 ps
  at FF, hold buffers 6.21% of the cell area.
* Global route: setup -49.6 ps, hold -88.2 ps at SS and -81.4 ps at FF; two
  rounds of repair left setup +0.9 ps and hold +10.0 ps.
* Detailed route, 5 threads: 15,874 violations after the first pass, 2,717,
  2,211, 94, 21, 21, 1 and 0 after the eighth, in 59 minutes. The router
  peaked at 31.6 GB.
* Routed: setup -12.1 ps at SS, hold +2.5 ps at SS and -1.4 ps at FF, 41,802
  cells, 5,122.2 um2, hold buffers 8.39% of the cell area, 4.5% SLVT.
* Finish: 185 scan hold buffers, 17 scan input repeaters, 4 scan-enable hold
  buffers (one pin stayed short of the 10 ps margin in each of the four
  rounds), 648 new or resized cells in all. The incremental route stopped on
  DRT-1231 at ``u_apb_regs.sent_count[5]``'s scan-enable pin, and the stage
  went on to its full route in a new session. Its waiting parent (about
  30 GB) was stopped by hand, as the two would not fit in memory beside the
  partition's sign-off run.
* The full route reached zero violations in its eighth pass (16,592 after the
  first, then 2,764, 2,215, 113, 12, 2, 2, 0), about an hour at 5 threads.
  Finish summary: setup -24.2 ps at SS (TNS -39.1 ps), hold +9.3 ps at SS and
  +5.7 ps at FF, 42,381 cells, 5,167.4 um2, hold buffers 8.61% of the cell
  area, 4.5% SLVT, router 0.
* ECO (``eco.tcl`` of eda2833, copied into the worktree: the worktree's own
  copy still counted router violations from a report that the stage no longer
  writes, and stopped): 23 cells swapped to SLVT on 3 endpoints, setup
  +17.2 ps; 3,395 supply via copies on the table SRAMs' pins. GDS streamed
  with the P8d route-stage partition GDS merged (300 MB).

.. image:: pictures/bse_top_t12_route.png
   :width: 700

T12's GDS with the four partitions merged, drawn by ``flow/scripts/picture.py``.

S6: part of a sign-off run on T12 (trial)
-----------------------------------------

``signoff run signoff/bse_top.toml --only slack,electrical,clocks,routing,constrained,sdc,exceptions,crossings,placement,macros,grid,structure -j 12``
in T12's worktree, so the run is no sign-off. At landing these had ended::

    PASS  structure    7 of 7 items passed, 46 s
    PASS  crossings    12 of 12 items passed, 126 s
    PASS  placement    4 of 4 items passed, 132 s
    PASS  grid         7 of 7 items passed, 556 s
    PASS  macros       11 of 11 items passed, 1218 s
    FAIL  electrical   7 of 13 items passed, 1563 s
            fail slew/func/SS: 16 pins over; worst _28614_/A1 0.3012 ns (at most 0.16), _28305_/A1 0.3012 ns (at most 0.16)
    PASS  slack        36 of 36 items passed, 1564 s

Slack passes in both modes at every corner, shift mode included: the shift
constraints' change holds on the full layout. The table SRAMs' write data,
the scan hold buffer's input and the ``pclk`` root are no longer on the slew
list. Of the 16 pins over 160 ps at SS, three are data pins at 301 ps
(``_28614_/A1``, ``_28305_/A1``, ``_25886_/A``), four are placement buffers
and partition pins at 199 to 204 ps, and seven are the inputs of gather
capture leaf buffers and of one split copy (164 to 187 ps): moving those
leaves to their registers lengthened the wire from the level above, which now
needs repeating in its turn. The rest of the run ended::

    PASS  constrained  19 of 19 items passed, 2177 s
    FAIL  clocks       14 of 16 items passed, 2177 s
            fail slew/func/TT: 67.932 ps (at most 60), u_apb_regs.irq_enable[2]$_SDFFE_PN0P_/CLK; 60 of 5944 pins over
    PASS  exceptions   3 of 3 items passed, 2177 s
    PASS  sdc          23 of 23 items passed, 2178 s
    PASS  routing      6 of 6 items passed, 2751 s

The clock-pin slew at TT now fails on 60 APB registers' pins (worst 67.9 ps
against 60 ps), the ``pclk`` leaves that read 92.5 ps at SS after the tree
(T11, T12); the gather capture registers of S4 are off the list. The
routing check passes with no violation, open or short.

T13: the tree and global route stages on T12's placement (trial)
-----------------------------------------------------------------

S6's slew misses, traced on T12's databases:

* The three data pins at 301 ps are the loads of ``test_mode``'s port buffer,
  239 um of wire away in the middle of the strip. ``test_mode`` stays under
  case analysis in the flow, so no repair touches its net.
* The placement buffers and partition pins at 199 to 204 ps sit at the ends of
  70 to 100 um wires that one BUFx2 of repair drives (``wire16089``,
  ``wire16090``, ``wire16125``): the estimate's straight line became a
  longer route.
* The 60 APB registers' clock pins hang below five balancing delay buffers, a
  BUFx2 each in front of a group of 20 register pins (92.5 ps at SS).
* The gather leaf inputs at 164 to 187 ps are the ends of the nets that the
  leaf moves lengthened.

``cts_top.tcl`` and ``route_top.tcl`` of 7549b10 answer them: clock buffers
whose loads read over 75 ps at SS (leaves) or 120 ps (trunk) are upsized a
step, a trunk BUFx16f that still does gets a repeater for each load over
50 um away, a balancing delay before a group of register pins is a BUFx6f,
``test_mode``'s loads get BUFx4 repeaters at most 80 um apart, and the
repairs of the tree and global route stages buffer wires at most 60 um long.

Run on T12's placement and partition views (scratch, 4 threads):

* Tree stage: 3 clock buffers upsized and 6 trunk repeaters (below
  ``clkbuf_1_0_0_clk_regs``, 163 ps before), 3 ``test_mode`` repeaters, 1,551
  repair buffers on 1,367 nets. Worst clock-pin slew 41.2 ps at SS, against
  92.5 ps on T12; setup +9.2 ps, hold +11.5 ps at SS and +8.0 ps at FF,
  39,721 cells, hold buffers 6.24% of the cell area.
* Global route stage, stopped before the router: after repair setup +1.9 ps
  and hold +10.1 ps (T12: +0.9 and +10.0 ps). With the placement estimate, 5
  input pins read over 160 ps at SS against 12 on T12's global route: the
  ``test_mode`` loads, the partition pins and the split leaf are off the
  list; the five left are scan inputs of flops, which T12's later stages
  brought under the limit (none of them is on S6's list).

The router and later stages were not run on T13; the top's next run is on the
partition's final views.

R1: the top on the partition's final views
------------------------------------------

``make LEVEL=bse_top eco gds picture THREADS=8`` in the main build on P9's
views (ECO database of 99c9939), from the floorplan, with the tree stage of
bff376e. Its first start (at 8ced9a1's parent) stopped in the tree stage on
EST-0104, a trunk repeater inserted after an upsize in the same round;
bff376e estimates the parasitics again before the repeaters.

* Tree stage: 4 clock buffers upsized and 6 trunk repeaters, 3 ``test_mode``
  repeaters; the top registers' mean arrival 560.3 ps after 9 root delay
  buffers against 556.4 ps for the partitions' registers. Setup +42.0 ps,
  hold +11.7 ps at SS and +6.0 ps at FF, worst clock-pin slew 42.7 ps at SS
  (T12: 92.5 ps), 39,985 cells, hold buffers 6.77% of the cell area.
* Route stage: after repair setup +2.7 ps and hold +10.0 ps on the global
  route. The router reached zero violations in its eighth pass, 31.6 min at
  8 threads, peak 19.7 GB (12,140 after the first pass, then 2,569, 1,912,
  136, 10, 2, 2, 0). Setup +5.9 ps, hold +5.1 ps at SS and +3.5 ps at FF,
  41,740 cells, 5,285.7 um2, hold buffers 7.83% of the cell area, 6.1% SLVT,
  worst clock-pin slew 49.8 ps at SS.
* Finish stage: 44 slew buffers and 27 resized cells, 44 hold buffers, 185
  scan hold buffers, 17 scan input repeaters, no scan-enable hold buffer, 354
  new or resized cells. The incremental route ran through this time (no
  DRT-1231) and reached zero in its seventh pass, 21.7 min, peak 22.9 GB
  (4,591 after the first pass, then 444, 246, 14, 2, 2, 0). Finish summary:
  setup +3.9 ps, hold +10.6 ps at SS and +9.6 ps at FF, 42,030 cells,
  5,309.6 um2, hold buffers 7.88% of the cell area, 6.1% SLVT, worst
  clock-pin slew 51.0 ps at SS, router 0.
* ECO: nothing to swap (no setup, hold, slew or clock-pin miss); 3,395 supply
  via copies on the table SRAMs' pins. GDS with the partition's GDS merged,
  and its picture.

.. image:: pictures/bse_top_route.png
   :width: 700

The top of run M2 (the committed picture is redrawn by each make signoff) without its power grid: partitions blue, its own cells orange, channels grey.

* GDS: the first stream placed the mirrored partitions 2 and 3 about their
  left edge, 161 um west of their places: the top's LEF list for the
  streamer lacked the partition's abstract, and the DEF reader made a dummy
  macro of no size (its log: ``Macro not found in LEF file: bse_panel -
  creating dummy macro``). Sign-off run S9 stopped on it in lvs
  (``u_panel2 (bse_panel) is not at its place in the GDS``) and was stopped.
  The GDS stage now streams with the level's own LEF list, is stamped by
  content and fails on any such line (4f473fc); run on a scratch stream whose
  LEF paths did not resolve, the guard stopped with
  ``[bse_top] 10_gds: a macro had no LEF``. The GDS and picture above are
  from the rerun.

S10: the top's whole sign-off run on R1
---------------------------------------

``signoff run signoff/bse_top.toml --record -j 8`` on R1's ECO database and
GDS, with P9's partition views and GDS (4f473fc), recorded in
runs/signoff.csv::

    SIGNOFF FAIL bse_top (not signed off): 25 passed; failed: electrical, levels; open: power, ir

    PASS  size, structure, equiv, design, bench, coverage, crossings (12 of 12),
          gatesim, rtl, placement, grid, mutants, lvs (7 of 7), slack (36 of 36),
          corners, macros, parasitics, drc (3 of 3), clocks (16 of 16),
          constrained, exceptions, sdc, routing (6 of 6), goals
    OPEN  power, ir (the locked macro power limit, listed)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst clkbuf_3_5_0_u_gather.g_capture[0].u_capture_gate.gated_clk/A 0.2107 ns (at most 0.16)
    FAIL  levels       0 of 1 items passed
            fail bse_panel: no run of its own has judged this GDS

The levels miss is of this session's making: the GDS stage's change
(4f473fc) streamed the partition's GDS again after S8 had judged it, from
the same database, and the new file's bytes differ from the judged one's.
The partition's run S11 judged the new file, and the levels check alone then read the partition as open (runs/panel_route.rst). Clocks now pass at TT, the
clock-pin slew of S6's APB registers included; drc passes on the merged GDS.

Slack passes at every corner in both modes. The six slew misses are the
inputs of gather capture leaf buffers, the same nets as S6's seven (164 to
187 ps then, 210 ps now at every corner, so the wire sets it): the tree
stage's slew step read them under its 120 ps trunk threshold with the
placement estimate, and R1's route made them longer. They need a repeater
placed by distance, not by the estimate (review R41).

T14: the tree balanced from the partition's own figure, stopped
---------------------------------------------------------------

The top ran from its floorplan on P10's views with the new tree stage
(78ee32e). The partition's view stage now writes the insertion delay from its
clock pin (292.8 ps at SS), and the stage aims 14.3 ps short of the pins'
arrival plus that, both sides read midway between early and late arrival
(review R42). Tree loads over 45 um from their buffer got repeaters first
(review R41). The stage's own lines::

    19 repeaters for far loads of tree buffers
    Partition pins 236.6 ps, internal 292.8 ps, routing offset 14.3 ps, target 515.1 ps; top registers 345.6 ps
    Top registers 493.8 ps after 6 root delay buffers; partition registers 490.1 ps less the offset

R1 had needed 9 root delay buffers and ended at 560.3 ps. After the stage,
setup was +3.8 ps and hold +9.7 ps at SS and +8.1 ps at FF, with hold buffers
at 7.24% of cell area. The global route, repaired twice, read setup +7.2 ps
and hold +10.0 ps. Detailed routing was stopped by hand in its first passes:
a study of the partition's views then found them about 50 ps optimistic at
the boundary (review R43), and the top was run again as T15 on views written
by the new view stage.

T15: the top on the measured views
----------------------------------

The top ran again from its floorplan on the partition views that the view
stage now measures per port (779b911), with the tree stage's far-load rule
widened to registers hung on trunk nets (698e089). The first tree stage on
these views had left one register 150 um from its trunk ``BUFx16f`` (239 ps
of clock-pin slew at SS), which the widened rule mends: after it the worst
clock-pin slew was 40.3 ps, with 30 far-load repeaters. The tree stage's own
lines::

    Partition pins 238.3 ps, internal 292.8 ps, routing offset 14.3 ps, target 516.8 ps; top registers 336.0 ps
    Top registers 483.6 ps after 6 root delay buffers; partition registers 490.9 ps less the offset

Two route stages were stopped by the memory guard that let M1 run beside
them, and the third ran alone at 8 threads. The global route, repaired twice,
read setup +0.8 ps and hold +8.7 ps; the boundary paths now count the
partition's real arcs, so setup is tighter than on T14 (+7.2 ps). Detailed
routing reached zero violations in eight passes. The finish stage's
incremental route stopped on DRT-1231, and its full route reached zero in
eight passes. The ECO stage found nothing to swap.

================================= ==========================================
Figure (ECO database)             T15
================================= ==========================================
Setup at SS                       +9.7 ps
Hold at SS and FF                 +15.4 and +8.8 ps
Worst register clock-pin slew, SS 47.4 ps
Cells, cell area                  42,160, 5,325.3 um2
SLVT share of cells               6.1%
Hold buffers                      4,337, 8.22% of cell area
================================= ==========================================

T15 reached GDS at the end of a session and has had no sign-off run.

The clock match on T15's ECO database (``make LEVEL=bse_top STAGE=eco
check_clock_tree``) reads 5.4 ps at SS and 28.8 ps at FF, both within 51::

    CHECK bse_top_panel_clock_match_ss 5.4 51 PASS
    CHECK bse_top_panel_clock_match_ff 28.8 51 PASS
