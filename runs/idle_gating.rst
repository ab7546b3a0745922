Clock gating for the panel's idle power
=======================================

The own check on the panel's ECO database gave an idle ratio of 0.174
(3.04 of 17.45 mW of standard-cell power at SS) against the specification's
0.15 (own checks on the ECO databases, idle power). The ingress drew 0.39 mW
and the estimate store's wrapper registers 0.27 mW in the idle window, about
as much as at full load. The ingress took antenna beats into its port, skid
and counter registers in every symbol, and each ``bse_sram_256x64`` held its
read data with a load enable on the free clock. Of the panel's 10,800 flops,
848 ran on the free clock.

Change
------

Two groups of registers moved behind clock gates. Every load that they make
in the function is made as before, so the partition's outputs are unchanged
cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Gate enable
   * - ``u_ingress``: antenna data, written flags, skid entry, beat counters,
       subband buffer and selecting flags, record and job fields
     - 238
     - a DMRS symbol in progress, a DMRS record in the queue, or one in the
       record register (``u_unit_gate``)
   * - read data of each ``bse_sram_256x64``
     - 4 x 64
     - a read in the previous cycle (``u_read_gate`` in the wrapper, which
       takes ``scan_en`` as a new port)

A DMRS symbol can start only on a queued DMRS record, so with none queued or
arriving and no DMRS symbol in progress, every beat is dropped and none of
these registers is read. The port's valid, first, slot and symbol registers,
the record register and the queue stay on the free clock, because every first
beat is matched against the queue and their enable would have to come from the
pins. The history wrapper (``bse_sram_256x128``) keeps its load enable,
because in the top the same wrapper already stands behind the table's gates.
The partition now has 37 gates and 354 flops on the free clock. Synthesis gave
39,222 cells (39,715 before), as the wrappers' load multiplexers went away.

Verification
------------

Both levels' function checks ran with the landing checks' commands
(``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``,
at ``-j 4``):

=========== ============== ================ ====================== ======================
Level       Bench          Lines, branches  Mutants caught         Before the change
=========== ============== ================ ====================== ======================
bse_panel   12 runs pass   100%, 100%       28 of 30, 18 of 20     28 of 30, 18 of 20
bse_top     12 runs pass   100%, 100%       27 of 30, 16 of 20     27 of 30, 15 of 20
=========== ============== ================ ====================== ======================

The column before the change is the mutant check alone (``--only mutants``)
on the old RTL (9842dec). Every survivor of the new RTL also survived on the
old one (four in the panel, seven in the top), and none lies in the changed
logic. The top's extra catch comes from the draw: one of the old survivors was
the wrapper's load enable (``read_done`` stuck at 1), which the gate replaced,
and another control mutant took its place.

The workload's figures did not move (ingress 26,208 cycles, select latency
122 cycles, estimate gap 0). The model's self-checks, the four-state reset
check on the RTL and on the synthesized panel netlist, its bad case, and the
top's unit benches (``top_tb``, ``sorter_tb``, ``gather_tb``) pass.

To check the outputs directly, the bench's twelve runs were also made with the
old and the new partition side by side in each of the four places, both fed
the same inputs, comparing every output in every cycle. The harness was a
run-time copy under ``build/`` and is not kept. From zero start
states no output differed in any run. From random start states the outputs
differ only until each unreset register is first loaded (under 2,900 cycles),
since the two copies start from different random values.

Idle power on the placed partition
----------------------------------

The gain was read on placed databases of the old and the new RTL, made the
same way:

.. code-block:: sh

   make LEVEL=bse_panel place THREADS=4
   make LEVEL=bse_panel STAGE=5_place check_idle_power

Placement has no clock tree, so its figures are lower than the ECO
database's, and only the two placed figures compare.

================================= ================== ==================
Figure                            Old RTL (9842dec)  New RTL (b4e69d2)
================================= ================== ==================
Full load, standard cells         11.470 mW          11.180 mW
Idle, standard cells              1.966 mW           1.359 mW
Idle ratio                        0.171              0.122
``u_ingress`` idle                0.413 mW           0.164 mW
Estimate wrappers idle            0.277 mW           0.012 mW
Setup WNS at placement            +89.2 ps           +111.4 ps
================================= ================== ==================

The unit rows come from a report per instance on the same activity. The
ingress gate's enable has 560 ps of setup slack at placement with ideal
clocks, so the gate's earlier clock leaves ample margin.

Not run
-------

The new RTL has not been through the clock tree, routing or the ECO, so the
idle ratio on the ECO database awaits the partition's rerun, and the miss
stays in ``signoff/pending`` until then. If the ECO database lost the same
0.61 mW in idle and 0.29 mW at full load, its ratio would be about 0.142
before any saving in the clock tree. That is arithmetic, not a measurement.
Gate simulation, equivalence and timing sign-off were not run on the new
netlist, nor was the top's idle check.
