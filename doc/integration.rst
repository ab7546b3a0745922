Pericon-BSE integration notes
=============================

Pericon-BSE is delivered as one hard macro, ``bse_top``, with four copies of
the hardened partition ``bse_panel`` inside. This note lists what the chip needs
to place, clock, reset, power and test it. Ports and registers are in the
interface note.

Outline
-------

The outline is fixed at the RTL freeze (b4e69d2). The die of ``bse_top`` is
692.928 x 218.700 um (151,543 um2, aspect 3.17), and each ``bse_panel`` is
160.704 x 118.260 um, whose standard cells take 53% of the core less its
macros and halos (run P7). The top's figure follows from its floorplan script
with that partition.

Clocks
------

=========== ============ ============ ==================================================
Clock       Frequency    SDC period   Notes
=========== ============ ============ ==================================================
``clk``     983.04 MHz   1017 ps      core; enters at the north edge, centre
``pclk``    100 MHz      10 ns        APB; enters at the west edge; asynchronous to clk
=========== ============ ============ ==================================================

Both clocks must run whenever either reset is asserted. In scan shift both run
at 10 ns. Setup uncertainty is 30 ps and hold uncertainty 5 ps in every mode.
The core clock's timing corner is SS at 0.63 V and 100 C for setup and hold,
and FF for hold.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside
on both edges. Each must be held for the minimum length that the interface
note gives. ``test_mode`` must be 0 in functional use and 1 during scan, where
it passes both resets straight through.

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

Power
-----

The block routes signals up to M7; M8 and M9 carry the supply mesh, which
expects flip-chip bumps on a 50 um grid per rail with the rails offset by
25 um. The static drop allowed inside the block is 3% of the supply, of which
2.0% is the top level's and 1.0% the partitions'.

Test
----

Full scan, muxed-D flops (``SDFH``), rising edge. There are 37 chains: eight
per panel on ``scan_in[8n+7:8n]`` and five in the top level (four on ``clk``
and one on ``pclk`` on ``scan_in[36:32]``). ``SDFH`` has only an inverted
output, so a chain may invert its data; the chain lengths and inversions are
in the flow's scan report. During shift ``test_mode`` is 1 and ``scan_en`` is
1; clock gates are forced open by ``scan_en``.

``clk`` and ``pclk`` may come from separate tester sources. ``scan_en`` is
timed against ``clk`` (input budget 3 ns at the 10 ns shift period) and, into
the ``pclk`` flops, held to one shift period: the test procedure changes it
only between shift and capture bursts, with both clocks stopped.
