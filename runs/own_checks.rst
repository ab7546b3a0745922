Own checks on the ECO databases
===============================

P10: the partition with split leaves
------------------------------------

``make -k LEVEL=bse_panel STAGE=eco checks`` on P10's ECO database
(1d73605). The idle power and clock arrival checks had not ended when one
session stopped, and ran again alone in the next
(``make LEVEL=bse_panel STAGE=eco check_idle_power check_clock_tree``, same
database):

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, RTL       0 unknown control outputs      pass
four-state reset, panel     0 unknown control outputs      pass
four-state reset, netlist   0 unknown control outputs      pass
utilization (``4_scan``)    0.527 (0.53 +- 0.01)           pass
SLVT share                  4.77% (at most 32%)            pass
hold buffers                6.60% of cell area (under 10%) pass
scan shift                  0 wrong bits, 8 chains         pass
idle power                  0.1278 of full load (at most   pass
                            0.15): 2.1475 against
                            16.8014 mW of standard cells
clock arrivals, SS          10,805 registers, mean 313.9   pass
                            ps, spread 186.4 ps
clock arrivals, FF          mean 187.2 ps, spread 111.7 ps pass
=========================== ============================== ==========

The idle power check's own lines::

    POWER bse_panel full cells_mw 16.8014 sequential_mw 7.5092 combinational_mw 5.8344 clock_mw 3.4578 macro_mw 13.8712
    POWER bse_panel idle cells_mw 2.1475 sequential_mw 0.6760 combinational_mw 0.6974 clock_mw 0.7741 macro_mw 13.8697
    CHECK bse_panel_idle_power_ratio 0.1278 0.15 PASS

R1: the top on P9's views
-------------------------

``make -k LEVEL=bse_top STAGE=eco checks`` on R1's ECO database (bff376e),
with P9's partition netlist; then ``make check_flat_timing`` on the netlists
and parasitics that sign-off run S10 and the partition's run S8 wrote.

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, RTL       0 unknown control outputs      pass
four-state reset, panel     0 unknown control outputs      pass
four-state reset, netlist   0 unknown control outputs      pass
SLVT share                  8.24% (at most 32%)            pass
hold buffers                8.65% of cell area (under 10%) pass
scan shift                  0 wrong bits, 37 chains        pass
idle power                  did not run: Verilator stopped fail
                            with an internal fault
                            building the top's netlist
                            bench
clock arrivals, SS and FF   panel and top registers        pass
                            within their trees
partition against top, SS   top registers 575.5 ps, the    fail
                            partitions' 496.4 to 506.9 ps:
                            79.1 ps apart (at most 51)
partition against top, FF   23.9 ps apart (at most 51)     pass
=========================== ============================== ==========

The clock match's own lines at SS::

    MATCH ss u_panel2 pin 181.9 + insertion 314.5 = 496.4 ps, top registers 575.5 ps, difference -79.1 ps
    CHECK bse_top_panel_clock_match_ss 79.1 51 FAIL

The tree stage aimed the top registers at the partitions' pin arrival plus
their insertion as its placement estimate read them (556.4 ps); on the
routed layout the partitions' clock pins arrive 35 to 45 ps earlier, and
the top registers about 19 ps later. The flat timing check finds the cost:

=========================== ============================== ==========
Flat timing (25f0870)       Worst slack                    Verdict
=========================== ============================== ==========
func, SS                    setup -42.0 ps, hold -12.6 ps  fail
func, FF                    setup +281.6 ps, hold +2.2 ps  pass
shift, SS                   setup +410.3 ps, hold -12.6 ps fail
shift, FF                   setup +683.0 ps, hold +2.2 ps  pass
=========================== ============================== ==========

The setup miss runs from the top's ``record_data_q[11]`` to
``u_panel3/u_ingress.record_data[11]``, the hold miss from
``u_panel1/rd_data[25]`` to the top's ``u_gather.g_capture[1].word_q[25]``:
a late top launching into an early partition, and an early partition
launching into a late top. The first run of the check on these layouts read
the SDC before the clocks were propagated, so that every port budget
referred to the ideal edge (-532.2 ps at an output port); 25f0870 reads it
again with the clocks propagated. The check's bad case
(``make check_flat_timing_bad``) still fails as it should.

P9: the partition with the ECO's swaps
--------------------------------------

``make -k LEVEL=bse_panel STAGE=eco checks`` on P9's ECO database (99c9939),
beside the top's run R1. The netlist reset view reads the top's ECO netlist,
which did not exist yet in this build, and failed for that reason
(``reset_unknown_netlist: no top netlist build/flow/bse_top/eco.v``); it
runs again once the top has one. Every other check ran.

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, RTL       0 unknown control outputs      pass
four-state reset, panel     0 unknown control outputs      pass
four-state reset, netlist   no top ECO netlist yet         fail
utilization (``4_scan``)    0.527 (0.53 +- 0.01)           pass
SLVT share                  4.78% (at most 32%)            pass
hold buffers                6.55% of cell area (under 10%) pass
scan shift                  0 wrong bits, 8 chains         pass
clock arrivals, SS          10,805 registers, 159.2 to     pass
                            339.2 ps, mean 314.5 ps
clock arrivals, FF          99.4 to 207.7 ps, mean         pass
                            187.1 ps
idle power                  0.1281: 2.1481 of 16.7659 mW   pass
                            at SS (at most 0.15)
=========================== ============================== ==========

The idle power check's own lines::

    POWER bse_panel full cells_mw 16.7659 sequential_mw 7.5066 combinational_mw 5.8344 clock_mw 3.4248 macro_mw 13.8712
    POWER bse_panel idle cells_mw 2.1481 sequential_mw 0.6760 combinational_mw 0.6975 clock_mw 0.7746 macro_mw 13.8697
    CHECK bse_panel_idle_power_ratio 0.1281 0.15 PASS

P8d: the partition on the frozen RTL
------------------------------------

``make -k LEVEL=bse_panel STAGE=eco check_reset_unknown_panel check_cells
check_scan_shift check_clock_tree check_idle_power`` ran on P8d's ECO
database (``eco.tcl`` and ``finish.tcl`` of d9bd35e) beside the partition's
sign-off run S5. ``make LEVEL=bse_panel STAGE=eco checks`` had stopped at
the first check of the netlist reset view, which at ``STAGE=eco`` reads the
top's ECO netlist, and the top has none yet in this build; that view did not
run.

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, panel     0 unknown control outputs      pass
utilization (``4_scan``)    0.527 (0.53 +- 0.01)           pass
SLVT share                  4.63% (at most 32%)            pass
hold buffers                6.09% of cell area (under 10%) pass
scan shift                  0 wrong bits, 8 chains         pass
clock arrivals, SS          10,805 registers, 161.1 to     pass
                            349.3 ps, mean 314.9 ps
clock arrivals, FF          101.6 to 211.0 ps, mean        pass
                            188.4 ps
idle power                  0.1304: 2.2111 of 16.9560 mW   pass
                            at SS (at most 0.15)
=========================== ============================== ==========

The idle power check's own lines::

    POWER bse_panel full cells_mw 16.9560 sequential_mw 7.4837 combinational_mw 6.0415 clock_mw 3.4308 macro_mw 13.8712
    POWER bse_panel idle cells_mw 2.2111 sequential_mw 0.6755 combinational_mw 0.7542 clock_mw 0.7816 macro_mw 13.8697
    CHECK bse_panel_idle_power_ratio 0.1304 0.15 PASS

The sections below are the first run of these checks, on R5.

The project's own checks (``scripts/checks.mk``) ran on the panel's ECO
database, ``build/flow/bse_panel/eco.odb``, as the ECO stage
(``flow/scripts/eco.tcl`` at 139778d) wrote it from the finish stage's
``final.odb`` (``flow/scripts/finish.tcl`` at 5ffa6bc). It is the level's
final product, the one that the GDS is streamed from. Each check ran alone
with ``make LEVEL=bse_panel STAGE=eco <check>``. The clock tree and power
checks read the ECO stage's own extraction (``eco.spef``). The SRAMs have a
typical timing view only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Database
     - Figure
     - Limit
     - Verdict
   * - Utilization
     - bse_panel
     - ``4_scan`` (scan swap of 2351cf2), read at every stage
     - 0.529
     - 0.53 +- 0.01
     - pass
   * - SLVT share
     - bse_panel
     - ``eco``, 139778d
     - 3.85% (1,961 of 50,982 cells)
     - the specification's 32%
     - pass
   * - Hold buffers
     - bse_panel
     - ``eco``, 139778d
     - 8.36% (9,323 cells, 680.8 of 8,147.7 um2)
     - under 10%
     - pass
   * - Scan shift
     - bse_panel
     - ``eco``, 139778d
     - 0 wrong bits, 8 chains of 1,350 flops, 256 bits each
     - 0
     - pass
   * - Clock arrivals, SS
     - bse_panel
     - ``eco``, 139778d
     - 0 of 10,805 register clock pins without an arrival; 308.2 to 346.3 ps, mean 325.3 ps
     - 0
     - pass
   * - Clock arrivals, FF
     - bse_panel
     - ``eco``, 139778d
     - 0 of 10,805; 181.8 to 215.2 ps, mean 193.1 ps
     - 0
     - pass
   * - Four-state reset, RTL
     - bse_top with RTL panels
     - RTL
     - 0 unknown control outputs in 400 ``clk`` and 400 ``pclk`` cycles
     - 0
     - pass
   * - Four-state reset, panel netlist
     - bse_top RTL with four panel netlists
     - panel ``eco.v``, 139778d
     - 0 unknown control outputs in 400 ``clk`` and 400 ``pclk`` cycles
     - 0
     - pass
   * - Idle power
     - bse_panel
     - ``eco``, 139778d
     - 3.041 / 17.451 mW = 0.174
     - the specification's 0.15
     - fail

The checks took 6 s (cells), 3 min 45 s (scan shift), 63 s (clock tree at
both corners), 1 min 28 s (reset with the panel netlist) and 34 min (idle
power). Every pin took its activity from the simulation in both power windows
(175,335 pins).

The ECO added 40 scan-input hold buffers and swapped 11 cells to SLVT, and the
figures moved as little as that suggests:

====================== ================== ==================
Figure                 ``final``          ``eco``
====================== ================== ==================
Standard cells         50,942             50,982
SLVT share             3.83%              3.85%
Hold buffers           8.32%              8.36%
Clock arrival SS mean  325.4 ps           325.3 ps
Clock arrival FF mean  193.3 ps           193.1 ps
Idle power             3.039 / 17.448 mW  3.041 / 17.451 mW
Idle ratio             0.174              0.174
====================== ================== ==================

The hold-buffer share on ``final`` counted the repair's buffers only. On
``eco`` it also counts the 40 ``scan_hold`` buffers (2.8 um2).

Idle power
----------

The idle window draws 3.04 mW of standard-cell power at SS against 17.45 mW at
full load. At the limit of 0.15 it could draw 2.62 mW. A report per instance
on the final database's activity shows where the idle power goes, and the ECO
changed none of these groups:

=========================================== ========== ==========
Cells                                       Idle (mW)  Full (mW)
=========================================== ========== ==========
Clock tree buffers (1,038)                  0.98       3.43
Leakage of every other cell                 0.90       0.69
``u_ingress`` (dynamic)                     0.39       0.40
``u_estimate_store`` wrappers (dynamic)     0.27       0.26
``u_beam_filter`` (dynamic)                 0.17       0.26
Everything else (dynamic)                   0.32       12.41
=========================================== ========== ==========

The ingress takes antenna data at the full rate in every symbol, DMRS or not,
and the wrappers' read-data registers (64 flops each) stay on the free clock,
so neither changes between the two windows. Gating them while no DMRS symbol
is in flight would save up to 0.66 mW and part of the tree's 0.98 mW, against
the 0.42 mW that the limit needs. The miss stands in ``signoff/pending``.

Changes to the checks
---------------------

* The clock tree and power checks read ``eco.spef`` for the ECO stage, as they
  read ``final.spef`` for ``final``, and fail when it is missing. Without a
  ``STAGE``, the checks now take ``eco.odb`` when it exists.
* The ECO names its scan-input hold buffers ``scan_hold``, which the hold
  buffer pattern ``hold*`` missed. The check now takes a list of patterns
  (``hold* scan_hold*``), and the bad case names one of its two buffers
  ``scan_hold1``.
* The four-state reset check reads the synthesized netlists unless ``STAGE``
  is given on the command line, and then the netlists that stage wrote
  (``eco.v`` for ``STAGE=eco``).
* At the top the clock tree check now reads the partition's Liberty view at
  each corner, as the top's flow does. Without it the panels' clock pins had
  no load (18.5 fF each), and their arrival came out 8 ps early at SS. The
  view gives each panel a register clock pin, so the panels are left out of
  the top's register arrivals.

After the changes ``check_cells_bad`` (both buffers counted, 24.4% of the
area), ``check_clock_tree_bad`` (1 register without an arrival at each corner,
run after each of the two changes) and ``check_reset_unknown_bad`` (800
unknown samples) each failed as they should. ``check_idle_power_bad`` was not
run again, because only the name of the parasitics file changed in that
script. It last failed as it should on the final database (0.309).
``check_scan_shift`` was not changed.

OpenSTA no longer reports any SPEF name without a match in the design. On
``final`` the eight scan-input port buffers (``port_buffer_scan_in[n]``) had
none, and the ECO stage renamed them.

The netlist views of the reset check have no bad case of their own. Their bad
case runs the RTL view, which shares the bench and the comparison. The match
between the top's registers and the panels' has no planted bad case either,
but it failed on the trial below.

Trial runs on the top
---------------------

While the top was routed, three checks ran on databases it already had, to
find faults of the checks before the ECO database came. Their figures do not
judge the design.

* ``check_scan_shift`` on the top's ``6_cts`` with the panel's ``6_cts`` gave
  0 wrong bits in 37 chains (32 panel chains of 1,350 flops, the top's clock
  chains of 1,405 and 1,406 flops and its ``pclk`` chain of 322), in 21 min.
* ``check_reset_unknown_netlist`` on both synthesized netlists gave 0 unknown
  samples.
* ``check_clock_tree`` on the top's ``6_cts`` (placement parasitics) put the
  top's registers at a mean of 499.8 ps at SS and the panels' clock pins at
  90.9 ps. With the panel's routed insertion (325.3 ps on ``eco``) a panel's
  registers would see 416.2 ps, 84 ps before the top's, against an allowance
  of 51 ps. At FF the gap is 41 ps (246.7 against 287.6 ps). The check itself
  compared against the panel's own ``6_cts``, which is older, and failed at
  both corners (163.6 and 94.0 ps).

The top's clock tree stage reported its registers within 20 ps of the
partitions' (581.3 against 565.9 ps, with the port's driver). It estimates
clock nets with M5 resistance and capacitance, where the check, before
routing, takes the kit's clock wire values. Both then estimate, and the
routed databases are read with their own extraction, so the ECO database will
show which figure holds.

Not run
-------

The top (``bse_top``) was still being routed when this record was written, so
no check ran on its ECO database. Nothing in the table judges the top, and
the reset check's view with both levels as ECO netlists was not run. Idle
power on the top takes longer than the panel's 34 min and was not run either.
Flat timing was not run, as it needs the sign-off outputs of both levels and
the top's do not exist yet.

The top's idle power on R1
--------------------------

The check's netlist bench for the top had stopped with a Verilator internal
fault. Verilator 5.046 leaves the trace activity flag of the bench's forked
APB access outside every function once the top is a netlist, and then
crashes while descoping it; without gate optimization the bench builds. The
top's netlist bench is now built with ``-fno-gate`` (d86b22c); the
partition's build is unchanged, and with the flag it gave the same figures.
The check, run on a copy of R1's ECO database with its SPEF, and its bad
case::

    POWER bse_top full cells_mw 3.4626 sequential_mw 0.7048 combinational_mw 0.8093 clock_mw 1.9484 macro_mw 0.3442
    POWER bse_top idle cells_mw 2.8823 sequential_mw 0.4831 combinational_mw 0.6539 clock_mw 1.7453 macro_mw 0.2578
    CHECK bse_top_idle_power_ratio 0.8324 0.15 FAIL

The bad case (4,000 added flops) read 0.9156 and failed as it should; since
the good case fails too, it shows only that the added flops count (+3.4 mW).

The top's standard cells burn little at full load, and most of it in clock
distribution that keeps toggling when the units are idle: the free trees of
``clk`` and ``pclk`` with their balancing delay buffers. The design's figure,
the four partitions (P10) and the top together, is (4 x 2.1475 + 2.8823) /
(4 x 16.8014 + 3.4626) = 0.162, also over 0.15. This is listed in
signoff/pending.

M1: both levels from a clean checkout
-------------------------------------

``make signoff`` runs ``make LEVEL=bse_panel STAGE=eco checks``,
``make LEVEL=bse_top STAGE=eco checks`` and ``make check_flat_timing`` after
the two sign-off runs (78ee32e, runs/make_signoff.rst). The partition is the
same design as P10 and its figures are P10's:

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, RTL       0 unknown control outputs      pass
four-state reset, panel     0 unknown control outputs      pass
four-state reset, netlist   0 unknown control outputs      pass
panel utilization           0.527 (0.53 +- 0.01)           pass
panel SLVT share            4.77% (at most 32%)            pass
panel hold buffers          6.60% of cell area             pass
panel scan shift            0 wrong bits, 8 chains         pass
panel idle power            0.1278 of full load            pass
panel clock arrivals        SS mean 313.9 ps, spread       pass
                            186.4 ps; FF mean 187.2 ps
top SLVT share              8.31% (at most 32%)            pass
top hold buffers            9.40% of cell area (under 10%) pass
top scan shift              0 wrong bits                   pass
top idle power              did not run: the check as it   fail
                            stood at 78ee32e, before its
                            Verilator fix (d86b22c)
top clock arrivals, SS, FF  within their trees             pass
partition against top, SS   top registers 505.7 ps, the    pass
                            partitions' 495.7 to 499.2 ps:
                            10.0 ps apart (at most 51)
partition against top, FF   top registers 20.5 ps early    pass
flat timing, func, SS       setup +25.1 ps (+28.6 ps       pass
                            through a partition pin), hold
                            +14.5 ps
flat timing, func, FF       setup +229.0 ps, hold +1.3 ps  pass
flat timing, shift, SS, FF  setup +241.0 and +688.4 ps,    pass
                            hold +14.5 and +1.3 ps
=========================== ============================== ==========

The top's idle power failure stopped make from going on to the top's clock
check inside ``make signoff``, which now runs each level's checks with
``-k``; the clock check ran alone afterwards on M1's databases
(``make LEVEL=bse_top STAGE=eco check_clock_tree`` in the same clone). Its
lines at SS::

    MATCH ss u_panel1 pin 181.8 + insertion 313.9 = 495.7 ps, top registers 505.7 ps, difference -10.0 ps
    CHECK bse_top_panel_clock_match_ss 10.0 51 PASS
    CHECK bse_top_panel_clock_match_ff 20.5 51 PASS

With the top's registers balanced against the partition's own insertion
delay (review R42), the partition and top registers are 10.0 ps apart at SS
where R1's were 79.1 ps apart, and the flat timing check passes in both
modes at both corners where R1 failed by 42.0 ps of setup and 12.6 ps of
hold. The clock match, flat setup and flat hold rows are removed from
signoff/pending.


The design's idle figure
------------------------

The idle power check now gives each level's own ratio as a figure and fails
on the design's, the four partitions and the top together (specification,
"Idle power"). The other level's power comes from its latest run in
build/checks/idle_power. On P11's partition with T15's top::

    FIGURE bse_panel_idle_power_ratio 0.1069
    design: four partitions at 1.7095 of 15.9905 mW, the top at 2.8717 of 3.4539 mW
    CHECK design_idle_power_ratio 0.1440 0.15 PASS

Its bad case adds 4,000 flops on the free clock to P11's partition
(``make LEVEL=bse_panel STAGE=eco check_idle_power_bad``) and failed as it
should::

    POWER bse_panel idle cells_mw 5.1219 sequential_mw 4.0885 combinational_mw 0.2593 clock_mw 0.7741 macro_mw 13.8697
    CHECK design_idle_power_ratio 0.2881 0.15 FAIL
    BAD CASE design_idle_power_ratio failed as it should

Run at the partition before the top has figures, the check gives the
partition's figure alone and passes; the top's run gives the design's.

M5: the partition on the mended RTL
-----------------------------------

``make -k LEVEL=bse_panel STAGE=eco THREADS=4 checks``, M5's side job on
M5's partition ECO database (layout of 41f5fed, RTL of e890516). The top was
not finished, so the design's idle figure and the checks across both levels
were not run.

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, RTL       0 unknown control outputs      pass
four-state reset, panel     0 unknown control outputs      pass
utilization (``4_scan``)    0.536 (0.53 +- 0.01)           pass
SLVT share                  0.86% (at most 32%)            pass
hold buffers                6.69% of cell area (under 10%) pass
scan shift                  0 wrong bits, 8 chains         pass
idle power, partition       0.1083 of full load: 1.7402    figure only
                            against 16.0672 mW of
                            standard cells
clock arrivals, SS          10,954 registers, mean 310.6   pass
                            ps, spread 160.3 ps
clock arrivals, FF          mean 184.6 ps, spread 92.7 ps  pass
=========================== ============================== ==========

The idle power check's own lines::

    POWER bse_panel full cells_mw 16.0672 sequential_mw 7.5202 combinational_mw 5.0922 clock_mw 3.4549 macro_mw 13.8712
    POWER bse_panel idle cells_mw 1.7402 sequential_mw 0.6866 combinational_mw 0.2368 clock_mw 0.8168 macro_mw 13.8697
    FIGURE bse_panel_idle_power_ratio 0.1083
    the design's figure comes with the top's run, which has no figures in build/checks/idle_power/a0/bse_top yet

M6: the partition of 475b250
----------------------------

``make -k LEVEL=bse_panel STAGE=eco THREADS=4 checks``, M6's side job on
M6's partition ECO database (layout of c9f1e3e). The top was not finished,
so the design's idle figure and the checks across both levels were not run.

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, RTL       0 unknown control outputs      pass
four-state reset, panel     0 unknown control outputs      pass
utilization (``4_scan``)    0.528 (0.53 +- 0.01)           pass
SLVT share                  0.80% (at most 32%)            pass
hold buffers                7.11% of cell area (under 10%) pass
scan shift                  0 wrong bits, 8 chains         pass
idle power, partition       0.1046 of full load: 1.6746    figure only
                            against 16.0144 mW of
                            standard cells
clock arrivals, SS          10,986 registers, mean 313.7   pass
                            ps, spread 52.8 ps
clock arrivals, FF          mean 186.9 ps, spread 39.6 ps  pass
=========================== ============================== ==========

M7: the partition of 475b250, laid out again
--------------------------------------------

``make -k LEVEL=bse_panel STAGE=eco THREADS=4 checks`` on M7's partition ECO
database (layout of c9f1e3e, on a new machine), beside the top's flow.

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, RTL       0 unknown control outputs      pass
four-state reset, panel     0 unknown control outputs      pass
utilization (``4_scan``)    0.528 (0.53 +- 0.01)           pass
SLVT share                  0.83% (at most 32%)            pass
hold buffers                7.11% of cell area (under 10%) pass
scan shift                  0 wrong bits, 8 chains         pass
idle power, partition       0.1046 of full load: 1.6760    figure only
                            against 16.0195 mW of
                            standard cells
clock arrivals, SS          10,986 registers, mean 313.9   pass
                            ps, spread 51.0 ps
clock arrivals, FF          mean 187.0 ps, spread 38.7 ps  pass
=========================== ============================== ==========

M7: the top of 475b250
----------------------

``make -k LEVEL=bse_top STAGE=eco THREADS=4 checks`` on M7's top ECO
database, beside the top's sign-off run S24.

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, netlists  0 unknown control outputs      pass
SLVT share, top             0.66% (at most 32%)            pass
hold buffers, top           3.05% of cell area (under 10%) pass
scan shift, top             0 wrong bits, 37 chains        pass
idle power, top             0.7863 of full load: 2.2129    figure only
                            against 2.8142 mW
idle power, the design      0.1333 (at most 0.15)          pass
clock arrivals, SS          partition mean 313.9 ps,       pass
                            spread 51.0 ps; top 5,624
                            registers, mean 495.9 ps,
                            spread 92.2 ps
clock arrivals, FF          partition mean 187.0 ps,       pass
                            spread 38.7 ps; top mean 289.6
                            ps, spread 66.0 ps
partitions' clock against   4.7 ps at SS, 27.0 ps at FF    pass
the top's registers         (at most 51 ps)
=========================== ============================== ==========

M7: flat timing of A0
---------------------

``make check_flat_timing REVISION=A0`` on S23's and S24's netlists and
parasitics, both levels flat: every check passes.

=================== ============ ============
Mode, corner        Setup        Hold
=================== ============ ============
func, SS            +10.8 ps     +10.4 ps
func, FF            +235.2 ps    +8.1 ps
shift, SS           +340.5 ps    +10.4 ps
shift, FF           +659.9 ps    +8.1 ps
=================== ============ ============

The worst setup path through a partition pin reads +19.2 ps at SS in
functional mode.

B21: the partition's B0
-----------------------

``make -k LEVEL=bse_panel STAGE=b0_final B0_OUT=... THREADS=4 checks
check_power_grid check_b0_rules`` on B21's database (B20's B0 with the final
slew ECO), beside the top's B0 route. The B0 files lie in a folder of their
own under /var/cache; the level's build folder held links to its
``b0_final`` database, netlist and parasitics for the checks that read it
there.

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, RTL       0 unknown control outputs      pass
four-state reset, panel     0 unknown control outputs      pass
utilization (``4_scan``)    0.528 (0.53 +- 0.01)           pass
SLVT share                  1.17% (at most 32%)            pass
hold buffers                7.10% of cell area (under 10%) pass
scan shift                  0 wrong bits, 8 chains         pass
idle power, partition       0.1035 of full load: 1.5944    figure only
                            against 15.4061 mW of
                            standard cells
clock arrivals, SS          10,986 registers, mean 313.2   pass
                            ps, spread 51.2 ps
clock arrivals, FF          mean 186.7 ps, spread 40.7 ps  pass
clock wires                 882 of 882 clock nets keep     pass
                            A0's wires
power grid                  107,557 supply shapes, all     pass
                            A0's
B0 rules, func and shift    hold uncertainty 10.0 ps;      pass
                            data-net slew 106.7 ps at SS
                            (at most 110), 0 nets over
=========================== ============================== ==========

B22: the top's B0
-----------------

``make -k LEVEL=bse_top STAGE=b0_final B0_PANEL=... THREADS=4 checks
check_power_grid check_b0_rules`` on B22's database and B21's partition
views, beside the top's B0 sign-off run S27.

=========================== ============================== ==========
Check                       Figure                         Verdict
=========================== ============================== ==========
four-state reset, netlists  0 unknown control outputs      pass
SLVT share, top             1.00% (at most 32%)            pass
hold buffers, top           3.03% of cell area (under 10%) pass
scan shift, top             0 wrong bits, 37 chains        pass
idle power, top             0.7774 of full load: 2.0001    figure only
                            against 2.5727 mW
idle power, the design      0.1305 (at most 0.15), with    pass
                            B21's partition figure
clock arrivals, SS          partition mean 313.2 ps,       pass
                            spread 51.2 ps; top 5,624
                            registers, mean 494.4 ps,
                            spread 90.8 ps
clock arrivals, FF          partition mean 186.7 ps,       pass
                            spread 40.7 ps; top mean 288.8
                            ps, spread 65.9 ps
partitions' clock against   6.0 ps at SS, 27.9 ps at FF    pass
the top's registers         (at most 51 ps)
clock wires                 1,802 of 1,802 clock nets keep pass
                            A0's wires
power grid                  535,980 supply shapes, all     pass
                            A0's
B0 rules, func and shift    hold uncertainty 10.0 ps;      pass
                            data-net slew 107.6 ps at SS
                            (at most 110), 0 nets over
=========================== ============================== ==========

M7: flat timing of B0
---------------------

``make check_flat_timing REVISION=B0`` on the sign-off runs' netlists and
parasitics, both levels flat, with the B0 rules read after each mode's
constraints: every check passes. It ran first on S26's and S27's files, and
again on S28's and S29's, with the same figures both times.

=================== ============ ============
Mode, corner        Setup        Hold
=================== ============ ============
func, SS            +10.9 ps     +8.4 ps
func, FF            +235.8 ps    +1.9 ps
shift, SS           +339.9 ps    +8.4 ps
shift, FF           +659.2 ps    +1.9 ps
=================== ============ ============

The worst setup path through a partition pin reads +26.5 ps at SS in
functional mode. The worst hold at FF, +1.9 ps, equals S26's figure for the
partition alone, whose path ends on a scan input of the filter's record
queue; the flat run's path was not printed.
