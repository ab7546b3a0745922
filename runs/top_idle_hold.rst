The top's idle power and hold buffers
=====================================

T15, the top on the measured partition views, was read for two things: where
its idle power goes, and where its 4,522 hold buffers sit. Both come back to
the clock tree.

Idle power on T15
-----------------

The idle power check ran on T15's ECO database (``make LEVEL=bse_top
STAGE=eco check_idle_power``, b3b9ed8's check before the design figure)::

    POWER bse_top full cells_mw 3.4539 sequential_mw 0.7048 ...
    POWER bse_top idle cells_mw 2.8717 sequential_mw 0.4857 combinational_mw 0.7021 clock_mw 1.6839 macro_mw 0.2578
    CHECK bse_top_idle_power_ratio 0.8314 0.15 FAIL

With P10's partition (2.1475 of 16.8014 mW) the design's figure is 0.162.
We then read the power of each instance with the idle window's activity
(``report_power -instances`` on the check's database, SPEF and activity
file) and sorted the instances by their place in the tree. The free part of
``clk`` is what the port reaches without passing a clock gate.

=================================== ====== ========= ========= =========
Instances                           Count  Idle dyn. Leakage   Full dyn.
                                           (uW)      (uW)      (uW)
=================================== ====== ========= ========= =========
free ``clk`` tree buffers           104    782       3         782
free ``clk`` delay buffers          180    570       3         570
partition clock branch              9      128       0         128
free ``clk`` registers and loads    50     57        1         57
free ``pclk`` tree and delays       74     31        2         31
registers below a gate              5,884  291       155       510
clock buffers below a gate          1,310  0         113       205
ingress port buffers                308    167       4         167
repair buffers                      5,274  0         203       70
hold buffers                        4,522  46        5         52
=================================== ====== ========= ========= =========

The free clock distribution draws 1.57 mW of the 2.87 mW. Of its delay
buffers, 33 are BUFx16f that the tree builder's latency balancing put on the
trunk (0.31 mW), and 141 on ``clk`` and 49 on ``pclk`` are the balancing
step's, in front of the clock gates and the free leaves (0.26 mW). Leakage
at SS is 0.80 mW of the top's idle power, and 0.97 mW (45%) of the
partition's on P10, nearly all in LVT and SLVT logic: at SS an LVT BUFx2
leaks 7.2 times its RVT twin, and an SLVT one 6.4 times the LVT.

Hold buffers on T15
-------------------

``make LEVEL=bse_top report_hold_buffers`` sorts each hold buffer by the
path its chain serves (scripts/report_hold_buffers.tcl, on T15's database)::

    Path class                            Buffers   Area um2
    APB                                       141       13.6
    other ports                                 6        0.6
    partition outputs into the top              3        0.3
    ports through to partition inputs         294       29.9
    scan                                     3375      337.9
    top into its SRAMs                        116        9.0
    top registers and logic                   587       59.9
    All                                      4522      451.3

Three in four are on scan links. The chains were stitched by location at
placement, before the tree exists, and 4,777 of T15's 5,589 flop-to-flop
links joined flops under different leaf buffers. A link between two leaves
meets the divergent part of the tree with the derates: at FF its capture
clock arrives 20 to 60 ps after its launch clock (late against early), and
one HB4xp67 (about 38 ps at FF) mends it. 2,945 links carry one such cell.
A typical one, read at SS in shift mode::

    u_gather.g_capture[1].word_q[0]/CLK    438.5  (below the capture gate)
    error_q[7]/CLK                         557.9  (free leaf, behind three far-load repeaters)
    clock reconvergence pessimism          -23.7
    slack (MET)                            218.0  with three HB4xp67 in the link

The partition's own links were left as they are: its hold buffers are 6.60%
of its cell area (M1).

The fixes
---------

* The tree stage walks each chain again once the tree stands
  (flow/scripts/scan_restitch.tcl): each chain keeps its flops, its first and
  its last, and each flop is followed by the nearest one left under its own
  leaf buffer. On T15's tree the links between leaves fell from 5,127 to 808.
* The balancing step puts a gate's delay behind the gate, in front of its
  subtree's root, so that it stops with the gate. The gate's enable then has
  that much less time.
* The tree builder's 33 trunk delay buffers are taken out after it runs
  (``-delay_buffer_derate 0`` did not stop them), and the balancing step puts
  the delay behind the gates in their place.
* The ECO stage of both levels swaps logic cells with setup slack to spare
  one threshold flavour slower (SLVT to LVT, LVT to RVT), in batches from the
  most slack down. A batch is undone if setup at SS falls under 15 ps or hold
  under 0 ps, and a cell alone if its net's slew exceeds 100 ps. Clock cells,
  flops and hold buffers keep their flavour.

T16: the tree stage with the first two fixes
--------------------------------------------

T16 ran the top's tree stage on T15's placement with the scan walk and the
delay behind the gates (``make LEVEL=bse_top THREADS=8 cts``)::

    Scan links between leaf buffers: 5127 before, 808 after the walk
    Clock balancing clk: target 352.3 ps, 182 delay buffers so far
    Top registers 481.3 ps after 6 root delay buffers; partition registers 490.9 ps less the offset
    [INFO RSZ-0032] Inserted 1222 hold buffers.

M1's tree stage had inserted 3,653 hold buffers at the same point. The
builder's 33 trunk delay buffers were still in T16.

T17: the tree stage with all three tree fixes
----------------------------------------------

T17 ran the committed tree stage (1676f7e) on T15's placement in a scratch
folder, four threads, and the idle power check on its database with
placement parasitics (``IDLE_POWER_DATABASE=... make LEVEL=bse_top
STAGE=6_cts check_idle_power``)::

    34 trunk delay buffers of the tree builder taken out
    Clock balancing clk: target 319.2 ps, 452 delay buffers so far
    Top registers 483.6 ps after 7 root delay buffers; partition registers 487.8 ps less the offset
    Scan links between leaf buffers: 5127 before, 808 after the walk
    [INFO RSZ-0032] Inserted 1164 hold buffers.
    standard-cell power: full load 2.8647 mW, idle 2.3207 mW

=============================== ============= =============
Tree stage summary              M1            T17
=============================== ============= =============
Setup at SS                     +3.8 ps       +19.1 ps
Hold at SS and FF               +9.7, +8.1 ps +16.9, +7.5 ps
Cells, cell area                40,283, 5,107 37,746, 4,843
Hold buffers                    3,653, 7.24%  1,164, 2.41%
Clock buffers                   947           968
=============================== ============= =============

The free ``clk`` delay buffers now draw 0.16 mW when idle, against 0.57 mW
on T15; the free tree itself still draws 0.73 mW. These idle figures rest on
placement parasitics and come before the ECO stage's leakage swaps.

P11: the partition's ECO stage with the leakage swaps
-----------------------------------------------------

P11 reran the partition's ECO stage on P10's routed database in the working
build (``make LEVEL=bse_top THREADS=8 gds``, which rebuilt the partition's
ECO stage and views first)::

    28122 logic cells with over 40 ps of setup slack, 25888 swapped one flavour slower; setup 15.4 ps at SS, hold 14.3 ps at SS and 1.3 ps at FF

An earlier attempt of the stage had also swapped the tree builder's
``delaybuf`` cells and reached hold at SS of 0.5 ps; clock cells are now
left out by net type as well as by name. The partition's cells are now 36.1%
LVT (flops and clock cells), 62.6% RVT and 1.4% SLVT. Its idle power check
(``make LEVEL=bse_panel STAGE=eco check_idle_power``)::

    POWER bse_panel full cells_mw 15.9905 sequential_mw 7.5028 combinational_mw 5.0299 clock_mw 3.4578 macro_mw 13.8712
    POWER bse_panel idle cells_mw 1.7095 sequential_mw 0.6760 combinational_mw 0.2593 clock_mw 0.7741 macro_mw 13.8697
    FIGURE bse_panel_idle_power_ratio 0.1069
    design: four partitions at 1.7095 of 15.9905 mW, the top at 2.8717 of 3.4539 mW
    CHECK design_idle_power_ratio 0.1440 0.15 PASS

The design's figure here pairs P11 with T15's top, which has none of the
top's fixes. With T17's tree-stage figures for the top it would be 0.137.
The top's own routed figure comes from M2.

T18, the top on P11's views in the working build, was stopped by the memory
guard when its detailed route started beside M2's partition route and
another 17 GB job.

M2: the fixes from a clean checkout
-----------------------------------

M2 (``make signoff`` on 1676f7e, runs/make_signoff.rst) built both levels
with all fixes. Its partition came out as P11, with the same ECO netlist. The
top's stage summaries, against M1's at the same stages:

=============================== ============== ==============
Top                             M1             M2
=============================== ============== ==============
Builder's trunk delays out      none           38
Scan links between leaves       not walked     5,091 to 801
Hold buffers, tree stage        3,653          1,176
Setup at SS, routed             n/a            +32.5 ps
Setup at SS, ECO stage          +21.0 ps       +15.2 ps
Hold at SS and FF, ECO stage    +15.6, +8.3 ps +21.6, +10.0 ps
Cells, cell area                42,480, 5,357  38,579, 4,930
Hold buffers, ECO stage         4,551, 8.59%   1,295, 2.64%
Leakage swaps                   none           16,463
LVT, RVT, SLVT share of cells   81, 13, 6%     58, 42, 0.5%
=============================== ============== ==============

The top's ECO stage gave up 17 ps of setup for its leakage swaps, down to the
15 ps floor. By path class (``make report_hold_buffers`` on M2's top, which
also counts the 185 scan hold cells that the stage summary lists apart)::

    Path class                            Buffers   Area um2
    APB                                         5        0.5
    other ports                                 5        0.5
    ports through to partition inputs         292       29.8
    scan                                      746       70.7
    top into its SRAMs                         88        6.9
    top registers and logic                   344       35.1
    All                                      1480      143.4

What B0 will need
-----------------

``make report_b0_margins`` counts, on each level's ECO database with the
flow's extraction and one corner and mode a session, the endpoints whose hold
slack is under 5 ps (B0 adds 5 ps of hold uncertainty) and the data nets over
110 ps at SS (the B0 slew limit). On M2's databases (the partition's is P11's,
the same netlist):

=========== ======= ====== ============================= ======================
Level       Corner  Mode   Hold endpoints under 5 ps     Data nets over 110 ps
=========== ======= ====== ============================= ======================
bse_panel   SS      func   0 (worst +14.3 ps)            113 (worst 142.6 ps)
bse_panel   SS      shift  0 (worst +14.3 ps)
bse_panel   FF      func   1 (worst +1.3 ps)
bse_panel   FF      shift  1 (worst +1.3 ps)
bse_top     SS      func   0 (worst +21.6 ps)            101 (worst 126.8 ps)
bse_top     SS      shift  0 (worst +21.6 ps)
bse_top     FF      func   0 (worst +10.0 ps)
bse_top     FF      shift  0 (worst +10.0 ps)
=========== ======= ====== ============================= ======================

So B0's hold work is one endpoint in the partition, and its slew work about
110 data nets in each level. These counts rest on the flow's extraction, not
on sign-off's.
