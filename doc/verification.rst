Pericon-BSE verification
========================

Antenna source
--------------

The testbench and the reference model generate the same antenna samples, so
that only the expected outputs need to be stored. For panel ``n`` and a symbol
with slot ``ns`` and symbol ``l``, in a run with seed ``R``, the source starts
from

``s = (R*0x9E3779B1 + n*0x85EBCA77 + ns*0xC2B2AE3D + l*0x27D4EB2F) mod 2^32``

(1 if that is 0) and steps a xorshift32 generator (``s ^= s << 13; s ^= s >> 17;
s ^= s << 5``, modulo 2^32) twice per beat, in beat order. The first output
``u0`` gives antenna ``2b``, the second ``u1`` antenna ``2b+1``: I is the signed
value of bits [15:0] and Q of bits [31:16], each shifted right arithmetically by
the run's noise shift ``A``. A tone on beam ``kb = (3 + 5n) mod 16`` is then
added: antenna ``a`` gets ``TC[(a*kb) mod 16]`` on I and ``TS[(a*kb) mod 16]`` on
Q, with ``TC[m] = rint(G*cos(2*pi*m/16))``, ``TS[m] = rint(G*sin(2*pi*m/16))``
and the run's tone amplitude ``G``, and the sum is clamped to -32768 to 32767.

Scenario files
--------------

Each bench run has a folder ``tests/cases/<run>/`` with a hand-written
``scenario.txt`` and the expected outputs that the reference model writes
from it. A scenario is a list of directives, one a line, in the order in
which the bench applies them. ``#`` starts a comment, and integers are
decimal or ``0x`` hex. The bench chooses all timing that the scenario does
not fix (strobe spacing, the lag of the data behind the strobe, skew between
panels, ready patterns, the cycle of a reset), within the limits given below,
and the expected outputs do not depend on it.

========================================= ==================================================================
Directive                                 Bench action
========================================= ==================================================================
``beams K``                               The run's ``BEAMS_PER_PORT`` (6 to 12, default 6); first line only
``source [seed R] [noise A] [tone G]``    Antenna source parameters from the next symbol on (see "Antenna
                                          source"); fields not named keep their value (seed 1, noise 4,
                                          tone 0 at the start)
``stage FIELD VALUE ...``                 Writes the named staging fields over APB, with no commit
``config [FIELD VALUE ...] [atstrobe]``   Writes the named staging fields and then ``COMMIT[0]``, and waits
                                          until ``COMMIT`` no longer reads busy before the next strobe. With
                                          ``atstrobe`` the commit is timed to reach the core at the next
                                          strobe instead
``clear``                                 Writes ``COMMIT[1]``
``symbol SLOT SYM [FLAG ...]``            One ``tmr_strobe`` with ``tmr_slot`` = SLOT and ``tmr_symbol`` =
                                          SYM, and that symbol's antenna data on every panel
``reset core|apb|both [during=...]``      ``rst_n``, ``presetn`` or both for at least the minimum length,
                                          then waits for the configuration transfer that follows
``idle CYCLES``                           No strobe and no data for that many cycles
``timing FIELD VALUE ...``                Sets the bench's timing from the next directive on, in place of the
                                          run's options (table below); the model ignores it
``errors N``                              Waits until every panel has taken its last beat and every output
                                          beat has come, then reads ``ERR_COUNT``, which must be N; the model
                                          ignores it
========================================= ==================================================================

The fields of ``stage`` and ``config`` are the staging registers, written by
read-modify-write so that fields not named keep their staging value:

========== ====================== ==========
Field      Register bits          Reset
========== ====================== ==========
``nprb``   ``CARRIER[8:0]``       273
``ports``  ``CARRIER[18:16]``     4
``mask``   ``DMRS[13:0]``         0
``nid0``   ``NID[15:0]``          0
``nid1``   ``NID[31:16]``         0
``scid``   ``SCRAMBLE[0]``        0
``group``  ``SCRAMBLE[1]``        0
``eshift`` ``SCALE[3:0]``         3
``ashift`` ``SCALE[10:8]``        2
``enable`` ``ENABLE[0]``          0
========== ====================== ==========

A value must fit its register field. PRB and port counts out of range are
written as they are, so that the run checks the clamping.

The fields of ``timing`` stay within the limits of "Timing that the bench
keeps":

============ ==================================================================
Field        Bench timing
============ ==================================================================
``lag``      1 as ``+lag``, 0 to leave it
``lead``     cycles from a strobe to its symbol's first beat, 16 or more
``spacing``  least cycles between two strobes, 16 or more
``ahead``    a strobe waits for the first beat of the symbol this many strobes
             back, 1 to 4 (2 unless set)
``hold``     ``P:N``, panel P starts each symbol N cycles late, as ``+hold``
``gaps``     ``P:PCT``, as ``+gaps``
``est_hold`` ``est_ready`` low from now until that many cycles after the next
             strobe
============ ==================================================================

================ ==============================================================================
Symbol flag      Meaning
================ ==============================================================================
``nocheck``      The bench ignores every output beat tagged with this slot and symbol. The model
                 writes none, and the table words that this symbol writes become unknown. The
                 tag must not be used by any other symbol line of the run
``lost``         The strobe is given but no panel sends data (a symbol that the FFT lost, or an
                 extra strobe)
``nostrobe``     Every panel sends the data but no strobe is given. Data that finds a record
                 queued by an earlier ``lost`` line is taken with it, so that a strobe can run
                 several symbols ahead of its data
``drop=P``       Panel P sends nothing for this symbol; may be repeated for several panels
``cut=P:SC``     Panel P sends subcarriers 0 to SC-1 only and then the first beat of the next
                 symbol line's data, which must send data on panel P; SC is below the symbol's
                 subcarrier count
``extra=P:B``    Panel P sends B more beats (any data) after the last beat of the symbol
================ ==============================================================================

A symbol's data is ``12 * NPRB`` subcarriers, with NPRB the PRB count of its
record (column ``subcarriers`` of ``summary.txt``). A symbol whose record is
not a DMRS symbol, or that has no record, is dropped by the panels, so the
bench may send it short (at least the first beat) and no framing error is
raised whatever its length.

Model state
~~~~~~~~~~~

The model keeps the state that decides the outputs, and each directive acts
on it as follows.

* ``stage`` changes the staging registers. ``config`` changes them, copies
  them into the committed copy and makes that copy pending in the core.
* A record starts a slot when it is the first record after a core reset or
  its slot differs from the slot of the previous record. At a slot start the
  pending configuration, if any, becomes the core's configuration, after PRB
  and port counts are clamped. A configuration therefore never changes inside
  a slot. The model refuses an ``atstrobe`` commit whose strobe starts a
  slot.
* The record's DMRS flag is ``ENABLE[0]`` and bit SYM of the mask. At the
  first DMRS record of a slot the table bit toggles and the 18 written flags
  of the new table are cleared. The table bit is 1 after a core reset, so the
  first slot with a DMRS symbol uses table 0.
* Sequence numbers count records from 0 after a core reset. A record carries
  the clear bit if a ``clear`` came after the previous record, and all four
  panels clear their 144 valid flags when the record arrives, whether or not
  its data ever comes.
* Each panel queues up to four records. A record that arrives at a full queue
  drops the oldest (``IRQ_STATUS[0]``). A panel that receives a symbol's first
  beat takes the oldest queued record with that slot and symbol and drops the
  older ones. With no such record the data is dropped (``IRQ_STATUS[1]``). A
  taken record without the DMRS flag ends there. A DMRS record that is dropped
  either way sends one bad header for each of its subbands, as for a cut, in
  its place among the panel's records.
* For a DMRS symbol a panel sends one header for every subband. A subband is
  complete when all its subcarriers arrived before an early first beat; the
  subband in progress and the rest are bad. A subband selects when its
  written flag in the record's table is clear. Energies follow when it selects
  and is complete; only then are the energy and filter run for ports 0 to
  P-1, and the history words of those ports and their valid flags updated.
  ``cut`` and ``extra`` on a DMRS symbol raise ``IRQ_STATUS[2]``.
* The join takes one header from each panel. Headers of different records or
  subbands: every header older than the newest is dropped (``IRQ_STATUS[3]``)
  and the join tries again. Headers that agree but differ in whether energies
  follow are dropped (``IRQ_STATUS[3]``). Otherwise a subband with a bad
  header is lost (``IRQ_STATUS[4]``). A good selecting subband is sorted, its
  lists are written to the table and its written flag is set. A good subband
  that does not select reads its lists from the table.
* Every good subband is sent: each port's list on ``sel_*`` and, for each
  port, rank and PRB, the estimate of the listed beam on ``est_*``, with a
  ``stat_*`` beat after each beam.
* ``reset core`` empties the queues, the join and every flag (written flags,
  valid flags), resets the sequence number, slot tracking and table bit, sets
  the core's configuration to the reset values (``ENABLE`` 0) and makes the
  committed copy pending. The history codes and the selection tables keep
  their contents, but no code is used before its valid flag is set again.
* ``reset apb`` sets the staging registers and the committed copy to the
  reset values and makes them pending. The core keeps its configuration for
  the rest of the current slot. ``reset both`` does both, so nothing is
  processed until the next ``config``.
* ``during=commit`` and ``during=symbol`` only tell the bench where to place
  the reset (inside the transfer of the commit just before it, or inside the
  symbol just before it); they do not change the outputs. A core reset inside
  a symbol needs that symbol ``nocheck``.

A run must end with no header waiting at the join, since the other panels
would stall for good; so ``drop`` needs a later symbol with data on that
panel, or enough strobes to push the record out of its queue. A list is never
read back from an unknown table word. The model refuses a scenario that
breaks one of these rules or one in the next section.

Timing that the bench keeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The expected outputs hold for any timing within these limits:

* A commit ends (``COMMIT`` reads idle) before the next strobe, except one
  marked ``atstrobe``.
* A symbol's first beat comes after its strobe, and a strobe is given only
  when every panel has received the first beat of the symbol two strobes
  earlier (a panel that sends nothing for it counts as having received it).
  With at most one record of a lost or dropped symbol waiting, no queue then
  holds more than four records. While no such record waits, the symbol may
  be up to four strobes back (``timing ahead``).
* Every subband's lists are written before any panel starts the same subband
  of the slot's next DMRS symbol. Backpressure on ``sel_ready`` shorter than
  a symbol keeps this.
* The strobe of a symbol that carries a clear comes after the last ``sel_*``
  beat of every earlier symbol, so that no filter update is in flight.
* A reset without ``during`` comes when every panel has taken its last beat
  and every output beat has been transferred. A reset ``during=symbol`` comes
  after that symbol's first beat and after the last output beat of earlier
  symbols, and the bench sends no more of that symbol's beats.
* A panel holds at most two dropped DMRS records waiting while it is inside
  a symbol (specification, "Errors and recovery"), so a scenario must not
  push a third out of its queue before that symbol ends.
* With ``drop``, the other panels may stall inside the symbol until the
  dropped panel's next first beat, or the strobe that pushes the record out
  of its queue, so each panel's driver must run on its own ready.

Reference model
---------------

The reference model is written in Python 3 with numpy and nothing else, from
the specification and the interface note alone. ``model/signal_chain.py``
holds the arithmetic (antenna source, spatial DFT, Gold sequences and
``c_init``, pilot product, despreading, energy code, filter and exponent),
``model/scenario.py`` reads scenario files, and ``model/bse_model.py`` holds
the block's state and the command line. It works at the level of subbands
and records and has no notion of cycles. It checks the intermediate values
of the DFT, pilot product, despreading and energy against the widths that
the specification gives them, so that a width too narrow for some input
stops the model instead of passing unseen. A
full-carrier DMRS symbol of four panels takes about 0.2 s.

The command ``python3 model/bse_model.py tests/cases/<run>`` (or ``--all``
for every run) writes the files listed in ``tests/cases/README.rst``. In its
``summary.txt`` a line that starts with ``#`` is a comment, and the first
lines are ``NAME VALUE`` pairs:

=================== ===================================================
Name                Value
=================== ===================================================
``beams_per_port``  K of the run
``sel_beats``       lines of ``sel.hex``
``est_beats``       lines of ``est.hex``
``stat_beats``      lines of ``stat.hex``
``table_words``     lines of each table file (256)
``source_beats``    lines of ``source.hex``, then ``line`` and the scenario line of that symbol
``irq_status``      ``IRQ_STATUS`` bits that the run raises, hex
``symbol_lines``    number of ``symbol`` lines that follow
=================== ===================================================

Then one line per ``symbol`` directive, starting with the word ``symbol``,
with these columns: scenario line, slot, symbol, strobe (0 or 1), sequence
number, DMRS flag, table, PRB count, port count, estimate shift, filter
shift, subcarriers to send, subbands that selected, ``sel``, ``est`` and
``stat`` beats tagged with this symbol, the ``IRQ_STATUS`` bits that it
raises, the two ``c_init`` values and the two advanced x2 states of its
record. Columns that need a record are ``-`` for a ``nostrobe`` symbol that
finds none. One that finds a record shows it, with strobe 0, and its outputs
are counted on its own line and not on the ``lost`` line that strobed it.

The model does not predict cycle timing, latency, ``ERR_COUNT``, ``STATUS``
or register read-back. An ``errors`` line gives ``ERR_COUNT`` as counted by
hand under the interface note's rule, which the scenario's comments work
out. ``irq_status`` is given for the bench to compare with
``IRQ_STATUS`` at the end of a run that has no APB reset after its errors.

The self-checks run with ``python3 -m unittest discover tests/model`` in a few
seconds:

============================ ============================================================
Check                        Compares
============================ ============================================================
``test_signal_chain.py``     DFT against numpy's FFT within the rounding bound; worst-case
                             antenna values within every stated width; Gold sequence
                             against a bit-serial LFSR; the advanced x2 state against a
                             1600-step GF(2) matrix; ``c_init`` against the formula;
                             antenna source against its written rule; estimates against a
                             floating-point chain
``test_selection.py``        Energy code monotonic, ``decode(encode(E))`` brackets E,
                             ``encode(decode(c)) = c``; filter cases; exponent bounds;
                             ties to the lower beam id; table packing; beat fields
``test_scenarios.py``        Table alternation, written flags, lost and unannounced
                             symbols, cut and dropped panels against the history, clear,
                             commit timing, each reset, clamping, refused scenarios
``test_cases.py``            Every committed file of ``tests/cases`` equals what the model
                             writes now; line counts and widths; the folder stays under
                             2 MB
============================ ============================================================

Testbench
---------

The top-level testbench ``tb/bse_tb.sv`` (module ``bse_tb``, with the antenna
source in ``tb/bse_tb_source.sv``) was written from the specification and the
interface note. It instantiates ``bse_top`` as ``dut`` with its default
``BEAMS_PER_PORT`` and runs one scenario per run, named by ``+test=NAME``. It
reads ``tests/cases/NAME/scenario.txt`` and the model's files beside it, drives
every input of the top and checks every output beat against the model. It
writes no file, uses no DPI and looks only at the top's ports.

Stimulus
~~~~~~~~

``clk`` runs at the period that ``+period_ns`` gives (1.017 ns) and ``pclk``
at 10 ns from 3.3 ns, so the two clocks drift against each other. Both run
through every reset. A run starts with ``rst_n`` and ``presetn`` asserted
together for their minimum lengths (64 and 8 cycles). In the first ``pclk``
cycle after the release is seen it reads ``ID``, then checks the reset value of
every register, a write to a read-only register and five addresses outside the
map, and measures one commit transfer, from the end of the ``COMMIT`` write
until ``STATUS[1]`` reads clear (at most 98 cycles of ``clk`` on the current
RTL). It then enables every interrupt and runs the scenario. With
``+scan_reset`` the first reset starts with ``test_mode`` high, which passes
both reset ports straight on, and ``test_mode`` falls once the synchronizers
hold the reset too, so the release is the usual one.

* Each panel has its own source, which steps the xorshift32 generator of
  "Antenna source" as it offers beats and runs on its own ``ing<n>_ready``.
  Before the first symbol the bench compares its first 96 beats of every
  panel with ``source.hex``. A symbol is as long as ``summary.txt`` says;
  symbols without DMRS go out as 16 beats, except those after the last DMRS
  symbol when ``+full`` is given.
* A strobe is given once every panel has taken the first beat of the symbol
  two strobes earlier, or, with ``+lag``, of the symbol just before. A strobe
  that starts a slot also waits for every output beat of the symbols before
  the previous slot start, since two tables serve at most two slots in
  flight. A symbol's first beat follows its strobe by at least 64 cycles, or
  as many as ``+lead`` or ``timing lead`` set, and strobes are at least 8
  cycles apart, or as many as ``timing spacing`` sets.
* Configuration is written over APB, reading first any register whose fields
  are not all named and checking it against the bench's copy of the staging
  registers. Then ``COMMIT`` is written and ``STATUS`` polled until the
  transfer is over, except when the next directive is another ``config``:
  its ``COMMIT`` is then written while the first transfer is still busy. The
  k-th ``atstrobe`` commit of a run gets its strobe 8k cycles after the
  ``COMMIT`` write, so that successive ones meet the transfer at different
  points.
* Resets are asserted between clock edges, after every panel has sent its
  last beat and every expected beat has arrived. A core reset between symbols
  is asserted right after the setup cycle of a ``TABLE_DATA0`` read, so that
  the read is still waiting for the core when the reset reaches the APB side.
  It lasts 400 cycles, and during it the bench checks that ``STATUS[0]`` is
  set and that a ``COMMIT`` write and a ``TABLE_DATA0`` read end with
  ``apb_pslverr``. Every other reset has its minimum length. A reset
  ``during=commit`` comes k cycles after the end of the ``COMMIT`` write, with
  k the number of such resets of its kind before it; with ``+passes=N`` the
  scenario runs N times against the same expected files and pass k uses k. A
  reset ``during=symbol`` comes after 1836 beats of the symbol (half of a
  shorter one, or a random beat with ``+seed``), once the earlier symbols'
  outputs are all in.
* After a core reset the symbol that follows without a strobe is offered while
  the reset is still on and taken in the first cycle after it. After every
  reset the first APB access comes in the first ``pclk`` cycle after the
  release is seen (two cycles after the port rises): ``ID`` after an APB
  reset, ``TABLE_DATA0`` after a core reset. After a core reset alone a
  ``STATUS`` read comes just before it, with its setup in the first ``pclk``
  edge after ``rst_n`` rises, while the APB side must still see the core in
  reset.
* Fields that are read only with a valid, a select or a strobe carry random
  values otherwise (``+junk=0`` turns this off).

Other options set random readies (``+sel_ready``, ``+est_ready`` and
``+stat_ready``, in percent), hold ``sel_ready`` low for 2000 cycles after the
first beat of subband 0 (``+stall_sel``) or ``est_ready`` for 4000 cycles from
the first beat of a symbol's last subband (``+stall_est``), start one panel's
symbols late (``+hold=P:N``) or leave gaps in its beats (``+gaps=P:PCT``).
A ``timing`` line changes the timing for the rest of the scenario, so that one
run holds parts with different timing.

With ``+flood`` the run ends with error events that the bench counts itself.
Panel 0 sends first beats with slot 31, which no strobe names, so that each is
dropped with one ``err_norecord`` in its own cycle and counts one event. Twelve
such beats each meet a write of ones to ``IRQ_STATUS``, placed 0 to 5 ``pclk``
cycles behind the beat, so that some writes fall in the very edge in which the
event is captured. Since ``irq`` follows ``IRQ_STATUS`` in every cycle, its
value as the write completes tells whether the event was captured before the
write's edge. An event captured before it is cleared, and one captured in that
edge or later must stay set, because the write clears only what software could
have read. Then 1000 beats check that ``ERR_COUNT`` counts every event, and
65,536 more that it stops at 65,535.

Before that, ``+flood`` sweeps a record's arrival across a take. It uses five
symbols of the last slot that are not DMRS symbols in the last configuration
(X, three more and Y), so that no output follows. Every panel queues the
records of X and the next three, X the oldest, and panels 1 to 3 then take
their newest and are empty. Y is strobed with panel 0's first beat of X 0 to
20 cycles behind the strobe, one delay per round. When Y arrives before the
take it finds the queue full and drops X, so the beat finds no record and
``IRQ_STATUS`` reads 0x03. When it arrives in the take's cycle or later the
take has freed an entry first and nothing is raised. A first beat of Y on
every panel empties the queues after each round. In the mutant runs H2 (see
"Mutants") the rounds from 7 cycles on read 0x03.

Checks
~~~~~~

==================== ==============================================================
Check                Fails when
==================== ==============================================================
Output streams       a ``sel_*``, ``est_*`` or ``stat_*`` beat differs from the next
                     expected one (beats of ``nocheck`` symbols are skipped), or a
                     stream ends, or a pass of the scenario ends, with more or fewer
                     beats than expected, or no beat comes for 30,000 cycles while
                     beats are due, every panel has sent its last beat and no ready
                     is held low
Valid/ready rule     an output beat that was offered and not taken changes or is
                     withdrawn
Ports in reset       ``ing<n>_ready`` or an output valid is high from the fifth
                     ``clk`` edge of a core reset to the third after its release,
                     or ``apb_pready`` or ``irq`` from the fourth ``pclk`` edge of
                     an APB reset to the third after its release
Cut-off table read   the ``TABLE_DATA0`` read under way at a core reset ends with
                     ``apb_pslverr`` but returns data other than zero, or changes
                     ``TABLE_DATA1`` to ``TABLE_DATA3``
APB                  an access other than a ``TABLE_DATA0`` read has a wait state,
                     an access ends with ``apb_pslverr`` while the core runs, a
                     register reads other than its reset value or what was written,
                     or an access takes more than 2000 ``pclk`` cycles
Interrupts           ``IRQ_STATUS`` differs from the model's bits (before each APB
                     reset between symbols and at the end), ``irq`` differs from
                     ``IRQ_STATUS`` and ``IRQ_ENABLE``, ``ERR_COUNT`` is zero with
                     an error or non-zero without one, or ``irq`` stays high after
                     the write-one-to-clear
Error total          ``ERR_COUNT`` differs from the count of an ``errors`` line
Error count          (``+flood``) ``ERR_COUNT`` differs from its value before the
                     bench's own events plus their number, or from 65,535 once
                     they pass it; a write of ones to ``IRQ_STATUS`` clears an
                     event captured in its own edge or later, or keeps one
                     captured before; or no write of the sweep meets a capture
Record races         (``+flood``) a round leaves ``IRQ_STATUS`` other than 0x00
                     or 0x03, a longer delay keeps the record that a shorter one
                     lost, or the sweep does not pass from kept to lost
Core reset release   after a core reset alone, the ``STATUS`` read set up in the
                     first ``pclk`` edge after ``rst_n`` rises ends with
                     ``apb_pslverr`` or reads ``STATUS[0]`` clear
Selection tables     a word that the model knows reads differently over APB at the
                     end of the run, or ``STATUS[2]`` names another table than the
                     last slot's
Commit transfer      a run with more than eight resets of one kind inside commits
                     does not cover every cycle of the measured transfer
Watchdog             nothing moves for 100,000 cycles, or a run passes 2,000,000
==================== ==============================================================

A run ends with ``BENCH PASS`` only if none of these failed, and with
``BENCH FAIL`` otherwise.

The reset windows follow from the synchronizers. A reset reaches the logic
through two flops, and the panels register the core reset once more, so a
register behind ``rst_n`` holds its reset value after the fourth ``clk`` edge
from the assertion (two synchronizer flops, the panel's reset register and the
register itself), and one behind ``presetn`` after the third ``pclk`` edge. The
bench samples the ports ahead of each edge's updates, so it sees that state
from the fifth and the fourth edge. After the release the top's logic is held
until the release has passed the synchronizer, which the bench sees up to the
third edge. Until the first core reset has acted the outputs hold whatever
state the simulation started in, and simulations of netlists and of the RTL
as Yosys reads it start from random register values. The bench therefore
judges no output beat, handshake or figure before the fifth ``clk`` edge of the
reset that starts every run; the checks of the ports in reset apply from then
on. In test mode the reset ports bypass the synchronizers, so for the first
reset of a ``+scan_reset`` run both start two edges earlier, at the third
``clk`` and the second ``pclk`` edge.

Figures
~~~~~~~

The workload run prints these figures and fails when one misses its bound.

=========================== ============================================================ =======
Figure                      Measured as                                                  Bound
=========================== ============================================================ =======
``ingress_cycles``          first to last accepted beat of a full-carrier DMRS symbol,   26208
                            on the slowest panel, worst symbol
``select_latency_cycles``   largest over the subbands of the selecting symbols, from the 150
                            last ingress beat of the subband on the latest panel to its
                            last ``sel_*`` beat
``estimate_gap_cycles``     cycles inside a subband's ``est_*`` burst with ``est_ready`` 0
                            high and ``est_valid`` low, summed
``full_start_ns``,          the last full-carrier selecting symbol, from its first beat
``full_end_ns``             on the latest panel to its last beat on the earliest panel
``idle_start_ns``,          the first symbol without DMRS after the last DMRS symbol,
``idle_end_ns``             sent at full length, over the same span; no output valid may
                            be high in it
=========================== ============================================================ =======

The idle window has antenna data at full rate, because the FFT delivers every
symbol whether or not it carries DMRS. On the current RTL the figures are
26208, 124 and 0 cycles.

Runs
~~~~

Each run is named by its ``+test`` argument; the other arguments set the
bench's timing and never change the expected outputs. The last column names
the rows of the design review that the run covers.

=================== ================================= ================================================= ===============
Run                 Bench timing                      What it shows                                     Rows
=================== ================================= ================================================= ===============
``workload``        ``+lag +period=35072 +full``      Two slots of a full carrier, DMRS symbols 2 and   R1, R3, R10,
                    ``+figures +junk=0``              11 with a non-DMRS symbol between, data one       R13; R6 in gate
                    ``+table_words=48``               symbol behind the strobe, a symbol every 35,072   simulation
                                                      cycles; the figures and the power windows
``group``           ``+sel_ready=70 +est_ready=85``   CDM-group term on and off, three DMRS symbols a   R11, R12, R22,
                    ``+stat_ready=60``                slot, slots 3, 7, 11 and 15, a history clear      R25
``framing``                                           Early first beat and extra beats on one panel, a  R7, R26
                                                      lost subband, the history of a bad subband kept;
                                                      every panel cut before subband 0's last
                                                      subcarrier and taking the first beats of eight
                                                      symbols without DMRS before its next DMRS symbol
``missing``         then ``timing spacing 16``;       A lost first DMRS symbol, a symbol dropped on     R1, R21, R23
                    then ``timing hold 0:400``;       one panel, data without a strobe, an extra
                    then ``timing lead 32``           strobe; then a DMRS symbol dropped on one panel
                    ``spacing 20``; then ``timing``   and settled by its next first beat, with the
                    ``spacing 16 ahead 3``            next slot enabled and disabled, one that does
                    ``hold 0:3500``                   not select, one pushed out of the queue by four
                                                      lost strobes, and the symbols after each
                                                      processed; then one pushed out while panel 0,
                                                      400 cycles behind, is still inside the slot's
                                                      first DMRS symbol, so its bad headers wait for
                                                      that symbol's last subband; then, each after an
                                                      APB reset and checked on ``ERR_COUNT``, two
                                                      records pushed out of every queue by strobes
                                                      while the panels are inside a symbol, and two
                                                      dropped by panel 0, 3,500 cycles behind, and
                                                      pushed out while it is inside a symbol, one of
                                                      them a slot's first DMRS record that the other
                                                      panels hold in their estimate buffers
``reset_core``                                        Half-written staging through a core reset, a      R5, R14, R24
                                                      reset inside a commit, a table read cut off by a
                                                      reset, a beat and an APB access in the first
                                                      cycle after each reset, ``STATUS[0]`` until the
                                                      release is seen
``reset_apb``       ``+scan_reset`` from a random     APB reset inside a slot and inside a commit; the  R5, R14
                    start (``+verilator+rand+reset``) history kept through it; the first reset in test
                                                      mode
``reset_both``      ``+passes=100`` from a random     Each reset at its minimum length, alone and       R5, R14
                    start (``+verilator+rand+reset``) together, in every cycle of a commit transfer
``reset_traffic``   ``+seed=3``                       A core reset and an APB reset inside DMRS         R5, R14, R21
                                                      symbols, with traffic at every port
``backpressure``    ``+stall_sel +stall_est``         ``sel_ready`` low inside the energy stream,       R2, R4
                    ``+stat_ready=50``; then          ``est_ready`` low across symbol boundaries,
                    ``timing lead 32 spacing 16``     every beat exactly once; then ``est_ready`` low
                    ``ahead 4 est_hold 20000``        for 20,000 cycles, so that a first beat waits in
                                                      the port for a buffer while four more strobes
                                                      come, and its record is kept
``skew``            ``+lag +hold=2:400 +gaps=0:50``;  Panel 2 400 cycles behind the others, panel 0     R1, R4, R22
                    then ``timing lag 0 lead 32``     with its valid low in half of its cycles; then
                    ``spacing 16 hold 3:4000``        panel 3 4000 cycles behind and strobes 16 cycles
                    ``gaps 0:0``                      apart, so that the panels ahead take the next
                                                      slot's subband while this slot's record waits
                                                      at the join, with one and two subbands, the
                                                      second cut; each slot's lists from its own codes
``commit``          ``+est_ready=90``                 Commits meeting strobes at four points of the     R17, R19
                                                      transfer, a commit behind a busy transfer, PRB
                                                      and port counts clamped, shifts at their ends,
                                                      tied energies, both tables read back
``faults``          ``+stall_est +flood``             Record queues overflowing, three DMRS symbols     R1, R7, R26
                                                      cut on every panel while the gather is held, so
                                                      that its queue and the join FIFOs fill, PRB and
                                                      port counts above their limits; ``ERR_COUNT`` to
                                                      saturation and clearing writes against event
                                                      captures, a record's arrival against a take
=================== ================================= ================================================= ===============

Every run also reads the selection tables back over APB, checks the reset
values of the registers and compares ``IRQ_STATUS`` with the model.

Mutants
-------

The sign-off command's mutant check (``signoff help function``) draws 30
mutants over all modules and 20 more in control logic, runs the twelve bench
runs against each and needs 26 and 14 of them caught. The partition's check
draws its mutants inside ``u_panel0`` of the same bench. A mutant that no run
catches is a survivor. Each survivor is either caught by a check added for it
or shown below to change nothing that a port can show within the
specification. The draw is left as the command makes it.

We ran ``signoff run signoff/NAME.toml --only mutants`` at ``-j 2`` on the
bench before the checks for top H1 mutant 22 and partition H1 mutant 0 (runs
H1) and ``--only design,bench,mutants`` on the bench of 4ac7875 (runs H2),
both on the RTL before 3719e14. Runs H3 are ``--only
lock,design,bench,coverage,mutants`` on the RTL of e890516 and the
bench of 314a30a, at ``-j 5`` for the top (660 s for the mutants) and ``-j 4``
for the partition (250 s). Run H4 is the partition's ``--only
lock,design,bench,mutants`` at ``-j 3`` on the bench of d2f097e (266 s for
the mutants). Run H5 is CI's ``--only
lock,design,bench,coverage,mutants`` at ``-j 5`` on bd62cd8, the present
RTL (475b250) with the bench of 5c65ff5, for both levels; the partition's
sign-off run S22 (``-j 4``) drew and caught the same. The H2 to H5 runs pass
the design and all twelve bench runs, and H5's survivors are those of H3 and
H4 by number and change. Run H7 is CI's run of the same checks at ``-j 5`` on
38799da, whose ``framing`` has the part described under "A fault outside the
draw"; it passes the design and all twelve runs at both levels, with H5's
coverage and H5's survivors by number and change. In each run one control mutant was proved equivalent and replaced,
and in H3 one more of the top's 30. The record race adds 10,836 cycles to
``faults`` (128,833 cycles in the top's H1 run without mutants, 139,669 in
H2), and the mutant checks took 1163 s and 1159 s for the top and 335 s and
359 s for the partition in H1 and H2.

========= ===== ================== ================ =================
Level     Run   Bench              All modules      Control logic
========= ===== ================== ================ =================
bse_top   H1    before deeee59     27 of 30         16 of 20
bse_top   H2    4ac7875            28 of 30         16 of 20
bse_top   H3    314a30a            28 of 30         15 of 20
bse_panel H1    before deeee59     28 of 30         18 of 20
bse_panel H2    4ac7875            29 of 30         18 of 20
bse_panel H3    314a30a            29 of 30         18 of 20
bse_panel H4    d2f097e            29 of 30         19 of 20
bse_top   H5    5c65ff5            28 of 30         15 of 20
bse_panel H5    5c65ff5            29 of 30         19 of 20
bse_top   H7    38799da            28 of 30         15 of 20
bse_panel H7    38799da            29 of 30         19 of 20
========= ===== ================== ================ =================

Survivors
~~~~~~~~~

Numbers are those of the check's ``mutants/mutants.csv``. The draw keeps
them from run to run while the RTL stands, but the RTL of H3 moved them.
The last column names the H1 mutant that made the same change, where there
was one.

=============== ========================================================= ============================ ==========
Mutant          Change                                                    Outcome                      In H1
=============== ========================================================= ============================ ==========
top H3, 2       ``bse_apb_regs``: the request, acknowledge and valid      not visible (table read)     top 1
                terms of ``table_start`` inverted together
top H3, 12      ``bse_top``: reset term of the written-flag copy's gate   not visible (flag gates)     top 12
                enable inverted
top H3, 90      ``bse_estimate_store`` of panel 2: memory 2 reads         not visible (extra reads)    top 90
                without a request
top H3, 93      ``bse_ingress`` of panel 3: the unit clock gate always    not visible (ingress gate)
                open
top H3, 96      ``bse_despread`` of panel 2: group 0's selecting flag     not visible (energy sums)    top 95
                stuck at 1
top H3, 97      ``bse_selection_table``: reset term of the flags' gate    not visible (flag gates)     top 96
                enable inverted
top H3, 108     ``bse_beam_energy`` of panel 3: ports 0 and 1 always      not visible (timing)         top 106
                taken as summed
panel H3, 1     ``bse_beam_filter``: ``stream_busy`` stuck at 1, so the   not visible (filter gate)    panel 2
                unit clock gate is always open
panel H3, 98    ``bse_despread``: group 0's write-out register without    not visible (write-out)      panel 96
                reset
panel H3, 106   ``bse_ingress``: a lost record goes to the filter also    caught by ``missing``
                inside a DMRS symbol
=============== ========================================================= ============================ ==========

Three mutants were caught by checks added for them:

* Top H1 mutant 22 takes the test-mode path of the synchronizer that brings
  the core's reset, already synchronized to ``clk``, to the APB side. The
  APB side then sees the release about two ``clk`` cycles after ``rst_n``
  rises instead of two ``pclk`` cycles. In H2 the ``STATUS`` read after the
  core reset inside the commit transfer of ``reset_core`` read 0x6 where 0x7
  is expected. The check needs two ``clk`` edges between the rise and the
  next ``pclk`` edge; ``reset_both`` moves its core reset by one cycle in
  each of its 100 passes, so it meets every phase.
* Partition H1 mutant 0 raises ``err_overflow`` when a record arrives in the
  cycle of a take, which frees an entry first. In H2 the round with a delay
  of 6 cycles, the last one before X is lost, read 0x01 in ``faults``.
* Partition H3 mutant 106 lets a record that a queue overflow drops go to
  the filter while the panel is inside a DMRS symbol, so its bad headers
  come between that symbol's subbands. The specification (Errors and
  recovery) sends them in the record's place among the panel's records,
  after the symbol in progress. The part of ``missing`` with ``timing hold
  0:400`` holds panel 0 400 cycles behind the others, so that the slot's second DMRS
  symbol, which panel 0 drops, is pushed out of its queue by four lost
  strobes while panel 0 is still in the last subband of the first. With the
  mutant applied by hand to ``u_panel0`` the run fails at its end with
  ``beat 696: expected sel 0da202d3c62 (slot 13 symbol 3 subband 2 port 0
  rank 0 beam 45 code 15458), got sel 0dc00033f93 (slot 14 symbol 3 subband
  0 ...)`` and 20 more, since the join drops that subband as older than the
  lost record's. The same run passes on the RTL.

Partition H1 mutant 110 (the filter's fetch delay not restarted, argued
under "Timing" before) is not in the H3 draw.

A fault outside the draw
~~~~~~~~~~~~~~~~~~~~~~~~

The framing's DMRS beat for a first beat taken outside a DMRS symbol is
``symbol_start && accept``; the fault writes ``symbol_start || accept``. With
it, every first beat that the framing takes without starting a DMRS symbol (a
record without DMRS, or none) also goes to the DFT as a beat, at the position
that the beat counters hold, and moves them on; a first beat that starts a
DMRS symbol but waits goes as beat 0, which the symbol's own beat 0 then
overwrites. The DFT completes a subcarrier only on a beat 7, and the counters
restart with every DMRS symbol. After a complete symbol they stand at
subcarrier 0 of PRB 0, so a despreader write-out (subcarrier 10 or 11) needs
88 such first beats, which only the ``+flood`` part of ``faults`` sends,
after its last DMRS symbol, so that no output follows them; after a cut they
stand where the cut left them.

``framing`` therefore cuts every panel after subcarrier 10 of subband 0's last
PRB, in a subband that selects, so that ports 0 and 1 are complete, and then
sends the first beats of eight symbols without DMRS. With the fault the eighth
completes subcarrier 11 of that PRB: ports 2 and 3 of the withdrawn subband
close too, the energy unit reports a summed subband, the filter keeps the
report until its next job, and it reads out subband 0 of the next DMRS symbol
before its energies are complete. Run H6 built the bench with
Verilator, once on the RTL and once with the fault in ``bse_ingress``, and
ran ``+test=framing`` on each. The RTL passes (48,618 cycles). The faulty copy
fails at the end of the scenario with ``beat 504: expected sel 2ca002d4151
(slot 5 symbol 11 subband 0 port 0 rank 0 beam 45 code 16721), got sel
2ca000340f9 (slot 5 symbol 11 subband 0 port 0 rank 0 beam 3 code 16633)``
and 19 more before the bench stops; the same copy passes the scenario without
this part. H6 also ran it with the fault in one panel's ingress at a time (the
faulty copy compares its instance name): each of the four runs fails, first on
subband 0's list of slot 5 symbol 11, where a beam of that panel moves or
changes its code (beam 3, 24, 45 and 50 for panels 0 to 3).

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Table read. With top mutant 2 the core side starts a read of the word
  that ``TABLE_INDEX`` names in every cycle in which it is not waiting for
  one, except when a ``TABLE_DATA0`` request is pending, not yet
  acknowledged and no read is offered. That state never comes: the request
  synchronizer is held with the core side, so the first cycle after either
  reset has no request and a read starts at once, and after that the core
  side is idle only in the cycle after a word is loaded, when the
  acknowledge is set. Every word loaded is acknowledged. The reads keep the
  lowest priority, so the sorter and the gather never wait. A
  ``TABLE_DATA0`` read then returns a copy made a few cycles before its
  capture instead of one made just after its request. ``TABLE_INDEX``
  changes only by an earlier write, a read waiting for the table takes the
  index again in every cycle, and the core holds a table for a few cycles at
  a time (two words per port list), so the copy is of the same word and is
  made during the access. The two differ only when the sorter writes that
  word during the access, and the interface note (Selection table access)
  leaves that outcome free.
* Flag gates. Top mutants 12 and 97 invert the reset term of a clock gate's
  enable, so the gate opens in every cycle out of reset and, in reset, only
  for a flag change. Out of reset the extra edges load what the registers
  hold already: the flags change only on a set or a switch, and the panels'
  copy takes them one cycle after each change either way. In reset the
  registers are no longer cleared. The panels' copy is loaded with the
  cleared flags in the first ``clk`` edge after the release, while the panels,
  which register the reset once more, are still in reset. The table's own
  flags keep their old values, but after a core reset the table bit restarts
  at 1, so the first DMRS record switches to table 0 and clears its flags,
  and table 1's flags are cleared at the next slot's switch. Both happen
  before a panel reads the flags for the first subband of that record.
* Extra reads. Memory 2 of panel 2's estimate store also reads when the
  address on its port register names it without a request. Writes still win.
  The extra reads change only the memory's held read data. The store's
  output register takes that data four cycles after a request, an extra read
  that follows the request reaches it no earlier than that same edge, and the
  gather takes ``rd_data`` only in that cycle. These are reads that no output
  uses, which the check sets aside for a kit memory when its analysis ends in
  time; on the whole top it did not.
* Ingress gate. Panel 3's ingress keeps its unit clock running in every
  cycle. The antenna data and the skid entry on that clock load only with a
  beat, the counters and the subband's buffer and flag only at a symbol
  start, a DMRS beat or an allocation, and the written flags and the record
  and job fields in every cycle. A skid load needs a first beat that waits,
  or a DMRS symbol, and either opens the gate. The filter takes the record
  and job fields only with their push, which leaves through a register with
  them, and each push (a closed subband, a cut or a lost record) is decided
  in a cycle with the gate open. A DMRS symbol starts only on a DMRS record
  that is queued, arriving or taken in the cycle before, and its later beats
  come in DMRS mode, so the gate was open in the cycle before every read of
  the antenna data or the written flags, and both hold the same values. A
  first beat that enters the port while the gate is closed finds no DMRS
  record queued, and the records that arrive later queue behind its match,
  so it never starts a DMRS symbol. The mutant costs power only.
* Energy sums. Panel 2's despreader marks every estimate word of ports 0
  and 1 as selecting, so the energy unit also sums ports 0 and 1 of subbands
  that do not select. Those sums are never read out. A read-out needs ports
  2 and 3 of a selecting subband to be complete, and their flag is unchanged.
  A selecting subband starts its sums again with its first PRB. When its
  filter job is free to run, the read-out starts as soon as its sums are
  complete and ends 64 cycles later, before the next subband's first
  estimate words, which follow the last subcarrier by at least 88 cycles. A
  job can instead wait while an earlier record of the same subband still
  has history words to fetch. That record and this subband then hold both
  estimate buffers, so the ingress starts no later subband until the join
  has decided the earlier record and the gather has released its buffer.
  The earlier record's filter run ended before this subband started, so
  only the join holds back its fetch. After the decision the join drains
  the rest of its energy beats at one a cycle, and at most 33 of its 64 are
  still outside the join FIFO (32 entries), so its last word is fetched
  within about 30 cycles, and this subband's ports 0 and 1 are read out
  within about 40 cycles of that. The next subband's first estimate words
  need its first PRB, at least 96 cycles after the release, which comes
  after the decision. The words of a subband that does
  not select also set the done flag of ports 0 and 1, but the next selecting
  subband's first word clears it before its ports 2 and 3 complete.
* Timing. Top mutant 108 moves only the cycle in which a subband's energies
  leave the panel. With ports 0 and 1 always taken as summed, the
  read-out starts when ports 2 and 3 are complete. When the last subcarrier
  follows at full rate, group 0's last word reaches the sums up to two cycles
  after that, which is still before the read-out reaches port 0's odd beams,
  so the read-out starts up to two cycles early and reads the same sums. A
  job that waits for an earlier record's fetch starts its read-out after at
  least three fetch cycles, when both events are past. Every subband that
  reaches that point of ports 2 and 3 has closed and pushed its job. Every
  beat keeps its value and its order.
  The specification fixes no cycle for these beats, only the select
  latency's bound of 150 cycles, so a check that pinned the cycle would test
  this RTL and not the specification.
* Filter gate. With ``stream_busy`` stuck at 1 (partition mutant 1) the
  filter's clock gate stays open in every cycle. The registers on that clock
  that load without a condition are the filter pipeline's stages, which
  every filter run fills before their use (word k is written in step 8k+12
  from the energies of steps 8k+1 to 8k+8), and the two copy delays, which
  are empty again while the filter or the stream is still busy. Every other
  register on it, the job marks of the record FIFO included, changes only on
  a push, a job, a completion, a sum or a stream step, each of which opens
  the gate anyway. The mutant costs power only.
* Write-out. Group 0's write-out register in the partition's despreader
  loses its reset. In reset the despreader's clock gate stays open and the
  pilot stage, reset itself, sends nothing, so the one-hot register shifts
  its contents out within eight cycles, well inside the minimum ``rst_n``
  length of 64 cycles. After every reset of the specified length it holds
  zero, as it would with the reset, and the rounding stages behind it keep
  theirs.
