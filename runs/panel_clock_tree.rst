Panel clock tree
================

The panel has 10,800 scan flops, 32 clock gates (``ICGx1``, 68 to 1,088 flops
each, all on the root) and five SRAMs. The tree is built by
``flow/scripts/cts.tcl`` from the placed database. Clock wires are estimated
as M5 (19 ohm/um) instead of the platform's 51 ohm/um, the root buffer is an
LVT ``BUFx16f``, the tree uses LVT ``BUFx4`` to ``BUFx12f``, leaves drive at
most 20 clock pins within 30 um, and trunk wires are at most 50 um between
buffers. Slack figures are at SS with 5% OCV and the committed uncertainties,
from estimated parasitics.

C0: first tree
--------------

The tree builder put the 32 gates on a tree of their own ("macros") and the
848 free flops on another, and delayed the flops' tree to match::

    [INFO CTS-0011]  Clock net "clk" for macros has 32 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 848 sinks.
    [INFO CTS-0036]  inserted 22 delay buffers

A ``repair_clock_nets -max_wire_length 50`` after the tree then buffered 15
long clock wires::

    [INFO RSZ-0047] Found 15 long wires.
    [INFO RSZ-0048] Inserted 31 buffers in 15 nets.

The latency at SS ran from 275 to 406 ps (131 ps), and hold repair inserted
8,685 buffers for 5,164 endpoints. Reading the register arrivals by clock gate
showed three causes:

* three of those long-wire buffers sat on one branch of the free tree and
  made its 131 flops 40 ps later than the rest (free flops 320 to 409 ps);
* the mean arrival behind each gate ranged from 345 to 392 ps, as the
  builder balances the gated subtrees against each other only coarsely;
* leaves of the free tree sat 12 to 15 buffers deep.

Fix: no wire repair after the tree (the builder keeps its own 50 um limit),
and a balancing step of our own. Every group of flops behind one gate, and
then behind one leaf buffer, whose mean arrival is more than 10 ps before the
arrival that nine leaf groups in ten reach gets ``BUFx2`` buffers (about
20 ps each at SS) at its gate's or leaf's clock input.

The SRAMs were first hung through a buffer of their own at the pin, fed from
the net above their nearest leaf, which clocked them 390 to 401 ps, later than
their neighbours. Their inputs need 50 ps of hold at every corner (hold slack
-36 to -73 ps at FF before repair) while they had 300 to 600 ps of setup slack,
so clocking them earlier was tried. Taps higher in the tree ran a 60 to 90 um
wire to the pins at the macros' north corners and came out no earlier (334 to
390 ps). The kept form feeds each SRAM's buffer from the net of its nearest
leaf, places it beside that leaf, and hangs the SRAMs before the balancing,
which leaves them out.

C1: balanced tree
-----------------

======================================== ==================== ====================
Figure                                   C0                   C1
======================================== ==================== ====================
Latency at SS, min to max (tool)         275.0 to 405.8 ps    308.8 to 403.9 ps
Flop arrival at SS, late                 320 to 409 ps        356.4 to 403.9 ps
Mean flop arrival (insertion), SS / FF   n/a                  350.0 / 204.6 ps
Latency at FF, min to max (tool)         n/a                  180.4 to 245.7 ps
SRAM clock arrival at SS                 388 to 401 ps        385.8 to 393.8 ps
Delay buffers added by balancing         0                    110
Clock buffers (incl. SRAM and delay)     n/a                  726, 156.7 um2
Hold endpoints repaired                  5,164                5,832
Hold buffers                             8,685                8,579, 626.6 um2
Hold buffer share of cell area           n/a                  7.68%
Setup WNS at SS after repair             +15.6 ps             +24.9 ps
Hold WNS at SS / FF after repair         n/a                  +10.5 / -0.5 ps
Largest clock-pin slew at SS             n/a                  64.0 ps (SRAM pin)
Cells, cell area                         n/a                  52,514, 8,155.6 um2
======================================== ==================== ====================

The tool's latency figures include the 5% early and late derates; the flops'
own spread of late arrivals is 47.5 ps at SS. Balancing removed no hold
buffers: hold repair is driven by the scan paths, not by skew. In a balanced
build read before hold repair, 4,420 of the 5,563 endpoints below the 10 ps
hold margin at FF were ``SI`` pins, 778 ``D`` pins and 366 SRAM inputs. A scan path between flops on different gates shares
only the root of the tree, so the 5% derates on both sides cost it about
15 ps of its 30 ps clock-to-output at FF before the 5 ps uncertainty and the
10 ps margin.

Freeing the ``HB*xp67`` delay cells for hold repair alone, on the same
database, took 5,475 cells (5,363 ``HB4xp67``) of 555.5 um2 against 8,016
``BUFx2`` of 584.4 um2, with the same slack. The 5% area saving did not
justify lifting the platform's bar on those cells, so hold repair keeps
``BUFx2``.

What was not checked here: clock-pin slew at TT, which sign-off limits to
60 ps on ASAP7 (64.0 ps at SS on an SRAM pin, the flops' largest being lower),
and the FF hold left at -0.5 ps on one scan pin, which the repair after global
routing takes up.

C2: the tree of the gated panel (run P8)
----------------------------------------

The idle clock gating (b4e69d2) took 494 flops off the free clock, among them
the estimate memories' read-data registers beside the SRAMs. The first build
of the rerun on the unchanged script then had two faults, both read from its
clock report at SS on placement parasitics:

* The nearest free leaf buffer now stood up to 80 um from the SRAM clock
  pins, and the single buffer beside it drove that wire into the pin: 163 ps
  of slew at the history memory and 147 ps at estimate memory 0. Each SRAM now
  takes a ``BUFx16f`` beside the leaf and a ``BUFx8`` at its clock pin; the
  five pins then read 36 to 37 ps.
* The balancing step delays an early leaf group at its leaf buffer's input.
  One group's "leaf" was a trunk buffer that also drove a register, so five
  delay buffers went in front of the trunk and every leaf below it came late:
  register arrivals spread from 352.4 to 474.7 ps. A register hung on a trunk
  buffer is now delayed at its own pin, and the spread is 352.4 to 397.6 ps.

The routing stage's one round of repair on the global route then left hold at
-12.2 ps (the round itself had reached +10 ps, but legalizing its 357 hold
buffers moved some by up to 21 um), and the stage stopped before detailed
routing, as its guard demands. A second round of repair, as the top has, then held
the incremental global route in maze routing for over 45 minutes, and the run
was stopped. The partition keeps one round, and its guard now lets detailed
routing start with hold short by up to 15 ps, which the finish stage repairs
on the extracted layout.

With both fixes the tree of P8 reads, on placement parasitics after repair:

======================================== ====================
Figure                                   P8 (clock tree)
======================================== ====================
Setup WNS at SS                          +56.2 ps
Hold WNS at SS / FF                      +11.5 / +5.2 ps
Mean register clock arrival, SS and FF   343.4 and 201.7 ps
Register clock arrival at SS (late)      352.4 to 397.6 ps
Largest clock-pin slew at SS             83.1 ps
Delay buffers added by balancing         91
Hold buffers, share of cell area         5,782, 5.32%
Cells, cell area                         49,294, 7,917.0 um2
SLVT share of cells                      4.4%
======================================== ====================

The figures are from ``build/flow/bse_panel/reports/6_cts_summary.txt``.
Against C1 setup gained 31 ps and the hold buffers fell by a third; why the
hold repair needed fewer buffers was not analysed.
