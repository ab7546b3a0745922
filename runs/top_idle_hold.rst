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
