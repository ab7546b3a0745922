Pericon-BSE integration notes
=============================

Pericon-BSE is delivered as one hard macro, ``bse_top``, with four copies of
the hardened partition ``bse_panel`` inside. This note lists what the chip needs
to place, clock, reset, power and test it. Ports and registers are in the
interface note.

Outline
-------

The outline is fixed. The die of ``bse_top`` is 698.112 x 219.240 um
(153,054 um2, aspect 3.18), and each ``bse_panel`` is 162.000 x 118.800 um
(19,246 um2). The partition's outline is derived from 53% utilization of the
present RTL's post-scan standard cells over the core less its macros and
halos, and its floorplan reads 0.529 (run M6). The top's outline follows from
its floorplan script with that partition.

Clocks
------

=========== ============ ============ ==================================================
Clock       Frequency    SDC period   Notes
=========== ============ ============ ==================================================
``clk``     983.04 MHz   1017 ps      core; enters at the north edge, centre
``pclk``    100 MHz      10 ns        APB; enters at the west edge; asynchronous to clk
=========== ============ ============ ==================================================

Both clocks must run whenever either reset is asserted. ``pclk`` may stop
while neither reset is asserted and no APB access is in progress. Events
raised meanwhile reach ``IRQ_STATUS`` when it runs again, and ``ERR_COUNT``
counts at most 1023 of them. In scan shift both run at 10 ns. Setup uncertainty is 30 ps and hold uncertainty 5 ps in every mode.
The core clock's timing corner is SS at 0.63 V and 100 C for setup and hold,
and FF for hold.

The clock trees are inside the block. The chip brings each clock to its pin,
and the registers see it after the insertion delays below, the mean register
arrival in A0's final layout counted from a pin driven by
``BUFx4_ASAP7_75t_R`` (the figures in the hand-off constraints):

=========== =========== =========== ===========
Clock       SS          TT          FF
=========== =========== =========== ===========
``clk``     474.5 ps    348.5 ps    277.6 ps
``pclk``    295.2 ps    227.3 ps    188.9 ps
=========== =========== =========== ===========

Inside the block, each partition's registers see ``clk`` 292.8 ps after the
partition's clock pin at SS, 222.7 ps at TT and 183.2 ps at FF, counted from
the pin with no driving cell. A parent of the partition must bring the clock
to that pin so much earlier than to its own registers that both sides keep
their half of the period at the partition's ports. The top's tree does this
with delay buffers at its root.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside
on both edges. ``rst_n`` must be held low for at least 64 cycles of ``clk``
and ``presetn`` for at least 8 cycles of ``pclk``, with both clocks running
(interface note, "Resets"). ``test_mode`` must be 0 in functional use and 1
during scan, where it passes both resets straight through. The top's timing
views carry no arc on either reset pin: each enters a synchronizer, and the
constraints bound it only by a 1000 ps maximum delay from the pin.

Pins and timing budgets
-----------------------

================================== ======= =====================================================
Ports                              Edge    Budget outside the block (func)
================================== ======= =====================================================
``ing<n>_*``                       south   400 ps in and out, under panel n
``scan_in[8n+7:8n]``, ``scan_out`` south   shift mode only, under panel n
``sel_*``, ``est_*``, ``stat_*``   north   450 ps in and out
``clk``                            north   centre
``tmr_*``                          west    500 ps in
``apb_*``, ``irq``, ``pclk``       west    4 ns in and out on ``pclk``
``presetn``, ``rst_n``             west    asynchronous
``test_mode``, ``scan_en``         west    static in func; ``scan_en`` timed in shift
``scan_in[36:32]``, ``scan_out``   west    shift mode only
================================== ======= =====================================================

Budgets count from the mean clock arrival at the port registers. Every input
is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded by 5 fF.
In scan shift every timed port has 3 ns in and out of the 10 ns period.

The hand-off constraints give the budgets' reference as one register for
each clock, written in from the final layout: the register whose clock pin
is nearest the mean arrival at SS, TT and FF. Every budget counts from that
pin (``-reference_pin``), so one file serves all three corners, and the
means of the table above stand beside it as comments. In A0 these are
``u_gather.u_beam_fifo.g_entry[1].entry_data[18]$_DFF_P_/CLK`` for ``clk``
and ``u_apb_regs.committed_config[6]$_SDFFE_PN0P_/CLK`` for ``pclk``.

Each partition port has half the period outside the partition, 508 ps in
and out in functional mode and 3 ns in scan shift, counted in the same way
from the partition's own registers.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS,
0.70 V at TT and 0.77 V at FF. It routes signals up to M7, and M8 and M9
carry the supply mesh. The supply pins are the M9 straps, 1.6 um wide and
running north to south across the die, ``VDD`` and ``VSS`` alternating
every 25 um. The chip must place flip-chip bumps on them on a 50 um grid for
each rail, the rails offset by 25 um, each bump a 16 um pad on M9 fed across
its width. The static drop allowed inside the block is 3% of the supply, of
which 2.0% is the top level's and 1.0% the partitions', so the supply at the
bumps counts as ideal.

Test
----

Full scan, muxed-D flops (``SDFH``), rising edge. There are 37 chains: eight
per panel on ``scan_in[8n+7:8n]`` and five in the top level (four on ``clk``
and one on ``pclk`` on ``scan_in[36:32]``). Chain n runs from ``scan_in[n]``
to ``scan_out[n]``. ``SDFH`` has only an inverted output, so a chain may
invert its data; the inversions are in the flow's scan report. During shift
``test_mode`` is 1 and ``scan_en`` is 1; clock gates are forced open by
``scan_en``. The timing views carry setup and hold arcs for ``scan_en`` and
every ``scan_in``, which the functional constraints hold still.

======================= ======= ============ ==================
Chains                  Clock   Flops each   Scan ports
======================= ======= ============ ==================
0 to 31 (partitions)    clk     1,350        south, under panel
32 to 35 (top)          clk     1,405 or     west
                                1,406
36 (top)                pclk    322          west
======================= ======= ============ ==================

The lengths are those of the flow's scan reports of each level.

``clk`` and ``pclk`` may come from separate tester sources. ``scan_en`` is
timed against ``clk`` (input budget 3 ns at the 10 ns shift period) and, into
the ``pclk`` flops, held to one shift period: the test procedure changes it
only between shift and capture bursts, with both clocks stopped.

Hand-off views
--------------

``make handoff`` writes the views of both levels for one revision into
``build/handoff/REVISION/LEVEL``, with ``REVISION`` A0 unless it is given.
It takes each level's routed database as it stands and starts no flow stage.
Nothing that it writes is kept in the repository. ``SHA256SUMS`` beside the
two folders lists every file.

=================================== ===============================================
File                                Content
=================================== ===============================================
``LEVEL.gds``                       layout; the top's holds the partitions' GDS
``LEVEL.lef``                       abstract: pins, and every routing layer of the
                                    level blocked but for a 0.2 um band at the edge
                                    on the pin layers
``LEVEL_CORNER_early.lib``,         timing view at SS, TT and FF: setup and hold
``LEVEL_CORNER_late.lib``           with the derates, clock to output early or late
``LEVEL.v``                         netlist of the routed database
``LEVEL_CORNER.spef``               parasitics at SS, TT and FF
``LEVEL.func.sdc``,                 constraints of each mode, with the budgets'
``LEVEL.shift.sdc``                 reference registers written in
=================================== ===============================================

The kit's extraction rules hold a single model, so the three parasitics files
of a level are one extraction under three names. The timing views and
abstracts are written by the view stage of the flow (specification,
"Partition views") from the revision's database, the partition's first,
since the top's are measured on them.

========= ========================================== ====================================
Revision  Databases                                  Constraints
========= ========================================== ====================================
A0        ``build/flow/LEVEL/eco.odb``, the level's  each mode's constraints
          routed ECO database
B0        ``build/flow/LEVEL/b0_final.odb`` of the   each mode's constraints, then the B0
          B0 ECO, unless                             rules (hold uncertainty 10 ps,
          ``HANDOFF_DATABASE.B0.LEVEL`` and          data-net slew 110 ps)
          ``HANDOFF_GDS.B0.LEVEL`` name others
========= ========================================== ====================================

Both revisions' views are of the present RTL (475b250), built from run M7's
layout. ``make handoff REVISION=A0 THREADS=2`` built A0's from M7's ECO
databases; in plain OpenSTA at SS their constraints read setup +17.2 ps and
hold +14.6 ps for the partition and +14.3 ps and +14.5 ps for the top in
functional mode. ``make handoff REVISION=B0 THREADS=2`` built B0's from the
B0 databases of runs B21 (partition) and B22 (top); with the B0 rules they
read setup +6.6 ps and hold +10.6 ps for the partition and +24.2 ps and
+13.3 ps for the top. The sign-off runs on the same databases are S23 and
S24 for A0 and S28 and S29 for B0 (runs/make_signoff.rst, runs/handoff.rst).

Each view was checked on the runs it was built from:

=========== ============================================ ====================================
View        Checked with                                 Runs
=========== ============================================ ====================================
GDS         sign-off's drc and lvs                       A0: S23 (partition) and S24 (top);
                                                         B0: S28 (partition) and S29 (top)
LEF         the top's routing over the partition's       M7's top (A0) and B22 (B0) routed to
            abstract                                     zero violations over the partition's
                                                         abstract; the top's own abstract has
                                                         no parent to be used in
Liberty     the top's own checks, which compare the      the top's check of the partitions'
            partitions' clock pins in the views with     clock against its registers passes
            the top's registers; the top's sign-off      (A0: 4.7 ps at SS, 27.0 ps at FF;
            run, which times the top on the views        B0: 6.0 and 27.9 ps); S24 and S29;
                                                         flat timing passes for both, but
                                                         was not compared pin by pin with
                                                         the views on M7
Netlist     sign-off's equivalence and gate-level        A0: S23 and S24; B0: S28 and S29
            simulation
SPEF        the flow's extraction (OpenRCX with the      sign-off extracts again; the two
            kit's rules)                                 were not compared here
SDC         plain OpenSTA at SS, without the sign-off    M7's A0 and B0 views: the figures
            helper: ``check_setup`` and the worst path   above, not compared with the
            of each mode                                 committed constraints' session
=========== ============================================ ====================================

The run record "Partition views against flat timing" gives the comparison of
views and flat timing on earlier layouts.

Liberty form
~~~~~~~~~~~~

A hand-off view holds each output's clock-to-output arc twice, early and
late, since the early delay is about 5% under the late one at SS. We hand
these off as two files a corner, one with the early arcs and one with the
late, each with a single arc per output and no condition. The setup and hold
tables are the same in both. A timer reads the early file as the corner's min
(early) library and the late file as its max (late) library: OpenSTA with
``read_liberty -min`` and ``read_liberty -max``, PrimeTime with
``set_min_library``, Tempus and Innovus through the early and late library
sets of a delay corner. A reader that takes one library a corner must be
given the late file for setup and the early file for hold.

The project's own top flow and sign-off read one file a corner, in which the
two arcs of an output stand apart by ``sdf_cond`` values "early" and "late".
OpenSTA keeps both arcs and takes the larger for late paths and the smaller
for early ones. On T15's top at SS and FF the early and late pair gave the
slack of the single file at every partition pin within 0.1 ps. In Liberty,
``sdf_cond`` goes with a ``when`` condition, which these arcs lack, so another
reader may take the two arcs as equal, and one that merges equal arcs keeps
only one of them. The single file with its conditions taken out shows what
follows: OpenSTA kept the early arcs and read setup out of the partition
16.8 to 30.9 ps better. The single file is therefore not handed off.
