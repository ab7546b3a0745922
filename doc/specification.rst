Pericon-BSE specification
=========================

Pericon-BSE is the uplink beam-space estimator of a 64T64R radio unit. It
receives the antenna FFT output of four 16-element panels for one 100 MHz NR
carrier (30 kHz spacing, 273 PRBs). On DMRS symbols (type 1, up to four
ports) each panel forms 16 beams with a spatial DFT, removes the pilots,
despreads the FD-OCC and forms one least-squares estimate per PRB, beam and
port. Once per slot the block keeps each port's strongest K beams of the 64 in
every 16-PRB subband, and on every DMRS symbol it sends those beams'
estimates and statistics to the fronthaul compression selector.

The block is built in ASAP7 at 983.04 MHz (8 times the 122.88 MHz sample
rate). It has two levels: the partition ``bse_panel``, placed four times
(``u_panel0`` to ``u_panel3``, west to east), and the top ``bse_top``. Ports
and registers are in the interface note.

Numbers
-------

================================= ====================================================
Item                              Value
================================= ====================================================
Panels, antennas per panel        4, 16
Beams per panel                   16
Ports                             1 to 4 (``CARRIER[18:16]``)
PRBs                              1 to 273 (``CARRIER[8:0]``), 12 subcarriers each
Subband                           16 PRBs; 17 full subbands and one of 1 PRB at 273
Kept beams per port, K            ``BEAMS_PER_PORT`` = 6 (allowed 6 to 12)
Cycles per subcarrier             8 (two antennas per beat)
Cycles per DMRS symbol            26,208 of the 35,072 in a symbol at 983.04 MHz
Estimate burst per subband        ``K * n * P`` beats, 384 at K = 6, n = 16, P = 4
================================= ====================================================

A symbol lasts 35,072 cycles on average (983.04 MHz / 28,000 symbols per
second), and 3276 subcarriers at 8 cycles take 26,208, so ingress runs at 75%
of the clock. A subband arrives every 1536 cycles and leaves as 384 estimate
beats at K = 6, so the gather needs a quarter of the clock.

Size
----

K moves the top's size most. The plan set it at 8 and counted about 26,000
cells in each partition, 16,000 of the top's own and about 120,000 in all.
Trial synthesis gave the top 21,173 cells of its own at K = 8 (run T1), and
K = 6 takes about 1,000 cells out of the sorter, so K is 6, the value nearest
the plan. The size at K = 6 is that of the frozen RTL as run M1 built it from
a clean checkout:

=============================== ===== ============= ============= ==========
Level                           SRAMs Synthesized   Placed        Run
=============================== ===== ============= ============= ==========
``bse_panel``, each             5     39,217        48,760        M1, P10
``bse_top``, its own cells      2     20,138        42,480        M1
Block, four panels and the top  22    177,006       237,520       M1, P10
=============================== ===== ============= ============= ==========

Synthesized counts are from M1's synthesis reports and leave out the SRAMs.
Placed counts are the ECO stage's, with tap cells and without fillers: the
partition's from P10, which M1 rebuilt unchanged, and the top's from M1. The
block is about 1.5 times the plan at synthesis and twice it when placed, with
no function cut. Synthesis is over the plan because of registers and cells
that the plan's counts did not hold (run record "Sizing at trial synthesis"):

* Each panel has 10,800 flops. The despreader's port sums (3,244), the energy
  sums (2,582) and the DFT's operand and pipeline registers (2,206) are most
  of them.
* The top's four 32-beat join FIFOs take about 5,400 cells, 2,176 of them
  storage flops, and each list entry of the sorter about 620 cells.
* ASAP7 maps wide adders and multiplexers into many small cells, and the
  delay mapping adds about 5% to reach 1017 ps.

Placement and the later stages add the cells below (ECO-stage summaries,
tap cells counted in M1's GDS):

=============================== ============= =============
Added cells                     ``bse_panel`` ``bse_top``
=============================== ============= =============
Hold buffers                    5,130         4,551
Tap cells                       2,328         10,957
Clock tree buffers              751           947
Port and slew repair, net       1,334         5,887
Total                           9,543         22,342
=============================== ============= =============

The top has rows over its whole die outside the partitions, so its tap cells
outnumber its hold buffers. Both levels stay under their sign-off ceilings of
52,000 and 32,000 synthesized cells.

Data flow
---------

Each ``tmr_strobe`` makes the top build a symbol record (slot, symbol,
sequence number, DMRS flag, selection table, configuration snapshot and the
two Gold x2 states) and send it to all four panels, which keep up to four
records in a queue. A panel takes the record whose slot and symbol match the
``ing_first`` beat as soon as its port accepts that beat, so the FFT's latency
and any stall never mix one symbol's settings with another's. A first beat
that waits for a buffer or for room in the filter's record queue holds its
record outside the queue.

Partition units, in flow order:

* ``bse_ingress``: port register and skid buffer, record match, beat and
  subcarrier counting, framing and the stall rules below.
* ``bse_spatial_dft``: 16-point DFT over the antennas, radix 4 in two stages
  with constant twiddle multipliers, two beams per cycle.
* ``bse_pilot``: two Gold generators, one per CDM group, and the pilot
  product.
* ``bse_despread``: FD-OCC accumulation over a PRB and the rounding to 16-bit
  estimates.
* ``bse_estimate_store``: two buffers of two ``bse_sram_256x64``, written by
  the despreader and read by the top.
* ``bse_beam_energy``: squared magnitude of each estimate, summed over the
  subband in 64 accumulators.
* ``bse_beam_filter``: slot-to-slot filter against the history in one
  ``bse_sram_256x128``, and the subband record stream to the top.

Top units:

* ``bse_symbol_timer``: strobe register, slot tracking, configuration
  snapshot, ``c_init``, the 1600-step advance and the record broadcast.
* ``bse_beam_sorter``: four join FIFOs, tag check, candidate sort and the
  one-cycle insertion into each port's K-entry list; writes the selection
  table and ``sel_*``.
* ``bse_selection_table``: two ``bse_sram_256x128`` and their arbiter.
* ``bse_gather``: reads the lists and the panels' estimate buffers, sends
  ``est_*``, repeats lists on ``sel_*`` for subbands that did not select.
* ``bse_beam_stats``: block-floating-point exponent and ``stat_*`` beats.
* ``bse_output``: skid buffers of the three north-edge streams.
* ``bse_apb_regs``: registers, commit and the crossings to ``clk``.

Signal processing
-----------------

All arithmetic below is exact in the widths given unless a rounding is
stated. ``>>>`` is an arithmetic shift right (floor), and every rounding is
half up: ``round(v, s) = (v + 2^(s-1)) >>> s``.

Spatial DFT
~~~~~~~~~~~

For antennas ``x[a]`` (a = 0 to 15, 16-bit I and Q) of one subcarrier, with
``a = 4*a1 + a0`` and beam ``k = k0 + 4*k1``:

1. ``Y[a0][k0] = sum over a1 of x[4*a1+a0] * (-j)^(a1*k0 mod 4)`` (19 bits).
2. ``Z[a0][k0] = Y[a0][k0] * T(a0*k0 mod 16)``, with the twiddle
   ``T(m) = C(m) - j*S(m)``, ``C(m) = rint(16384*cos(2*pi*m/16))`` and
   ``S(m) = rint(16384*sin(2*pi*m/16))``. Each component is rounded:
   ``Zr = round(Yr*C + Yi*S, 14)``, ``Zi = round(Yi*C - Yr*S, 14)`` (19 bits).
   The twiddles that occur are m = 0, 1, 2, 3, 4, 6 and 9; for m = 0 and 4
   the product is exact.
3. ``X[k] = sum over a0 of Z[a0][k0] * (-j)^(a0*k1 mod 4)`` (21 bits).
4. The beam value is ``B[k] = round(X[k], 3)`` per component (18 bits).

============ ======== ========
m            C(m)     S(m)
============ ======== ========
0            16384    0
1            15137    6270
2            11585    11585
3            6270     15137
4            0        16384
6            -11585   11585
9            -15137   -6270
============ ======== ========

Beam ``k`` points at spatial frequency ``k/16``; beams leave two per cycle in
increasing order, eight cycles per subcarrier.

Pilots
~~~~~~

The DMRS is type 1 (3GPP TS 38.211, "Demodulation reference signals for
PUSCH", section 6.4.1.1.3). Subcarrier ``k`` of the carrier belongs to CDM
group ``g = k mod 2`` and carries pilot ``m = k div 2`` of that group's
sequence. Group 0 serves ports 0 and 1, group 1 ports 2 and 3.

Each group has its own Gold sequence (3GPP TS 38.211, "Pseudo-random sequence
generation", section 5.2.1), with ``Nc = 1600``. The top computes for each
group, from the symbol's slot ``ns`` and symbol ``l``:

``c_init = (2^17 * (14*ns + l + 1) * (2*N + 1) + 2*N + s) mod 2^31``

(3GPP TS 38.211 Release 16, "Sequence generation", section 6.4.1.1.1.1). For
group 0, ``s = n_SCID`` and ``N = N_ID^s``. For group 1 with the CDM-group
term enabled (``SCRAMBLE[1]``), ``s = 1 - n_SCID`` and ``N = N_ID^s``;
disabled, group 1 uses group 0's ``c_init``. Only the low 14 bits of
``(14*ns + l + 1) * (2*N + 1)`` reach the result, so the product is 14 bits
wide.

The record carries x2 after 1600 steps, ``x2(1600)`` in bit 0 up to
``x2(1630)`` in bit 30. The panel's generator starts from that and from the
constant x1 state after 1600 steps, gives ``c(n) = x1(n+1600) xor
x2(n+1600)`` from ``n = 0`` and advances two steps per pilot. The pilot is
``r(m) = ((1 - 2c(2m)) + j(1 - 2c(2m+1))) / sqrt(2)``. With
``p = 1 - 2c(2m)`` and ``q = 1 - 2c(2m+1)`` the panel computes
``z = sqrt(2) * conj(r) * B``, one add or subtract per component:

``zr = p*Br + q*Bi``, ``zi = p*Bi - q*Br`` (19 bits).

The factor ``sqrt(2)`` is part of the estimate shift.

Despreading and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

In PRB ``j``, group ``g`` occupies subcarriers ``12j + 2i + g`` for i = 0 to
5, and the FD-OCC index is ``k' = i mod 2``. For each beam the despreader
sums ``S0`` over even i and ``S1`` over odd i (20 bits), and forms
``A = S0 + S1`` for port ``2g`` and ``A = S0 - S1`` for port ``2g+1`` (21
bits). The estimate is ``h = sat16(round(A, e))`` per component, with ``e``
the estimate shift (no rounding for e = 0) and ``sat16`` clamping to -32768 to
32767. A panel computes all four ports whatever the port count.

Estimate store
~~~~~~~~~~~~~~

Subband ``s`` holds PRBs ``16s`` to ``min(16s+15, NPRB-1)``. Each of the two
buffers has macro A (ports 0 and 1) and macro B (ports 2 and 3). The word
address is ``{PRB in subband[3:0], beam[3:0]}``, and a word holds the even
port in bits [31:0] and the odd port in [63:32], I low and Q high. Both
estimates of a word are written together, because the macro has no write
mask. One buffer is written while the top reads the other; subbands take the
buffers alternately, starting with buffer 0 after reset.

Energy and filter
~~~~~~~~~~~~~~~~~

For each beam and port, the energy of a PRB is ``hI^2 + hQ^2`` (32 bits,
unsigned), and ``E_now`` is its sum over the subband's PRBs (36 bits). The
energy code is a 16-bit unsigned floating-point value whose integer order is
the order of energies:

* ``encode(E)``: E when ``E < 1024``; otherwise, with ``t = floor(log2 E)``,
  ``(t - 9) * 1024 + ((E >>> (t - 10)) mod 1024)``.
* ``decode(c)``: with ``x = c div 1024`` and ``f = c mod 1024``, f when x = 0,
  otherwise ``(1024 + f) << (x - 1)``.

The history holds one code ``H`` per (subband, port, beam), in a
``bse_sram_256x128`` word of 8 beams at address ``8*s + 2*p + (beam div 8)``,
beam ``8w + i`` in bits ``[16i+15:16i]``. Each of its 144 words has a valid
flag. With ``a`` the filter shift, the filtered code is:

* ``encode(E_now)`` when the word's valid flag is clear;
* otherwise ``encode(D + ((E_now - D) >>> a))`` with ``D = decode(H)``.

The filtered code replaces H and sets the valid flag, and the energy beats of
the subband record are read back from the history. A subband's filter waits
while an earlier record of the same subband still has history words to read,
so a record's beats are always its own filtered codes. The history is not
written when the subband is bad: a bad subband leaves its history words and
valid flags unchanged. Reset
clears every valid flag, and so does a record with the clear bit, on receipt.

Beam selection
--------------

Selecting subbands
~~~~~~~~~~~~~~~~~~

Each slot that has a DMRS symbol uses one selection table, and the table
changes at the slot's first DMRS record, so slots that follow each other use
the two tables in turn whatever their numbers. The top keeps a written flag
for each subband of each table, clears the new table's 18 flags when it
switches to it, and sets a flag when all P lists of that subband are written.
The flag is set after the last list's ``sel_*`` transfer and once the gather
has accepted the subband, and reaches the panels through registers as
``sym_written``. A subband that the slot's next DMRS symbol starts less than 4
cycles after the last ``sel_*`` beat of its lists, or while the gather's queue
of four subbands is full, may select again. It is then filtered a second time
in that slot.

A slot starts at the first record after a core reset and at every record
whose slot number differs from the previous record's. The table bit resets to
1, so the first slot with a DMRS record after a core reset uses table 0. The
tables keep their contents through a core reset, and a word never written is
unknown.

With two tables, a slot's first DMRS strobe must come after the last output
beat of the slot two before it, which real symbol timing always gives (a slot
lasts 14 symbols and ingress lags its strobe by less than two).

A subband of a DMRS symbol is selecting when its flag in the symbol's table is
clear when the panel starts the subband. Normally that is the slot's first
DMRS symbol only. A subband that the first symbol lost (a bad subband or a tag
mismatch) selects again on the slot's next DMRS symbol, and so do subbands
added by a configuration change, since configurations change only at a slot
start. A panel runs the energy and filter units, and sends energies, only for
selecting subbands; it sends a header for every subband of every DMRS symbol.
Ports from P to 3 are not filtered, so their history words and valid flags stay
as they were.

A subband that is bad on one panel only, or dropped at the join, has already
been filtered on the other panels. Their history is updated, and when the
subband selects again on the slot's next DMRS symbol they filter it a second
time in that slot. This is accepted: it needs a fault on one panel, and the
filter's next slots pull the value back.

Join and tag check
~~~~~~~~~~~~~~~~~~

The top joins the four subband record streams in FIFOs of 32 beats each. It
acts when all four FIFOs hold a header:

* If the sequence numbers or subbands differ, every record older than the
  newest is dropped (sequence numbers compare modulo 256, within half the
  range) and ``IRQ_STATUS[3]`` is set. The buffers that dropped good records
  hold are released in order.
* If the four agree but their energies-follow bits differ, the records are
  dropped, ``IRQ_STATUS[3]`` is set, and the subband is sent nowhere.
* Otherwise the subband is bad if any header is bad. A bad selecting subband
  writes no list. A good selecting subband is sorted.

Sorting
~~~~~~~

Each cycle the sorter takes one energy beat from each FIFO, the same port and
beam of each panel, as four candidates with key ``{code, 63 - beam id}`` (a
higher key wins, so ties go to the lower beam id). It sorts the four in one
pipeline stage and inserts them into the port's K-entry list in one cycle.
After 16 cycles the port's list is complete, goes out on ``sel_*`` (K beats,
rank 0 first) and into the table, while the next port sorts.

Selection table
~~~~~~~~~~~~~~~

A list entry is 22 bits, the energy code in [15:0] and the beam id in
[21:16]. A table word holds five entries (entry i in ``[22i+21:22i]``, bits
[127:110] zero), so list ``(s, p)`` takes ``ceil(K/5)`` words from address
``3*(4s + p)``; unused entries are zero.

Gather and statistics
~~~~~~~~~~~~~~~~~~~~~

The top handles subbands in order. For a good subband it reads each port's
list from the table, and for each rank reads the n estimate words of that
beam from the panel that holds it, keeps the port's half and sends one
estimate per cycle. With ``est_ready`` and ``stat_ready`` high, a subband's
burst has no idle cycle. After a beam's n estimates it sends a ``stat_*`` beat with the beam's
energy code from the table and the exponent ``x``, the smallest value for
which every I and Q of the beam's n estimates lies in ``-2^x`` to ``2^x - 1``
(0 to 15). For a subband that did not select, the gather also offers each
port's list on ``sel_*`` first. The three output streams are independent, so
with ``sel_ready`` low its estimates may be transferred first.

After the last read of a subband the top pulses ``buf_release`` to each panel
that held a buffer for it. A bad subband is not gathered, its good panels'
buffers are released, and ``IRQ_STATUS[4]`` is set.

Errors and recovery
-------------------

============================================== ==================================================
Event                                          Handling
============================================== ==================================================
Record arrives with the queue full             Oldest record dropped, ``err_overflow``; a
                                               DMRS one is lost as for a matching record
                                               behind older ones
``ing_first`` with no matching record          Symbol's beats dropped with ready high,
                                               ``err_norecord``
Matching record behind older ones              Older records dropped; a DMRS one is sent as
                                               bad headers, so its subbands are lost at the
                                               join (``IRQ_STATUS[4]`` when every panel
                                               dropped it, ``IRQ_STATUS[3]`` for a selecting
                                               subband that another panel sent)
``ing_first`` before the symbol's last beat    Symbol ends; the subband in progress and the
                                               rest are sent as bad headers, ``err_framing``
                                               (a subband whose last subcarrier arrived is
                                               complete and good)
Beats after the last one, before ``ing_first``  Dropped with ready high, ``err_framing``
Tag mismatch at the join                       Older records dropped, error
Bad subband                                    No list, no history update, no estimates,
                                               ``IRQ_STATUS[4]``
============================================== ==================================================

``err_framing`` pulses once for a cut, and once for the first extra beat after
a DMRS symbol's last beat; later extra beats are dropped without a pulse.
``err_framing`` pulses when the cut takes effect, which waits while the panel
holds three subband records not yet sent to the top, so cuts on panels out of
step may count as one event. A cut costs one cycle of ``ing_ready``, and more
while the panel holds three subband records not yet sent to the top. The cut
subband's buffer is given back at once, so the next good subband takes it.
Framing errors are raised for DMRS symbols only; the beats of other symbols
and of symbols without a record are dropped whatever their count. A first beat
that finds the queue empty is a symbol without a record.

A DMRS record that a panel drops, behind a matching record or at an overflow,
is sent as for a cut: a bad header for each of its subbands, in its place
among the panel's records. Such lost records wait in a store of two in the
ingress until the DMRS symbol in progress has ended, and a lost record newer
than a taken record also waits for that record's symbol. They then go to the
filter's record queue one a cycle while it has room. The join settles their
subbands under its rules, and the other panels' buffers are released. A
non-DMRS record sends nothing. Because records match by slot and symbol, a
lost record or a symbol that the FFT dropped costs that symbol alone, and the
next symbol is processed normally.

Strobes may come 16 cycles apart for as long as a DMRS symbol lasts, so no
store can hold every lost record. A DMRS record dropped while the store is
full takes the place of the older stored record, which then sends nothing. At
the join the other panels' headers of that symbol are older than the dropping
panel's next header, so they are dropped as a tag mismatch (``IRQ_STATUS[3]``)
and their buffers are released. The newest records are kept because the
header that settles a pushed-out symbol then comes from a record that the
panel already holds. Keeping the oldest would hold the other panels until
the dropping panel's next DMRS record, which may never come.

The other panels can be held inside a lost symbol only until the dropping
panel has ended its DMRS symbol in progress (at its last beat or at a cut)
and the symbol of a first beat that it already holds, and has sent its lost
records after them. At full rate the two symbols take 96 cycles per PRB each,
and the lost records then leave in one cycle each while the filter's record
queue has room.

Flow control
------------

A panel holds ``ing_ready`` low:

* in reset;
* at the first beat of a subband while both estimate buffers are held;
* at a cut while the panel holds three subband records not yet sent to the
  top;
* at a first beat for one cycle for each older lost record that still waits
  to be sent, one cycle for each older record dropped at that beat and one
  more for each of those that is a DMRS record followed by a DMRS record (the
  next one dropped or the matching one), and while a dropped DMRS record
  waits for room in the filter's record queue.

``ing_ready`` is registered, so the panel takes up to two beats of such a
subband before the stall shows.

The filter runs as soon as a subband's energy sums are complete, within 90
cycles of its last estimate write, and writes the filtered codes back to the
history, from which the record stream reads them. It waits only while an
earlier record of the same subband still has history words to read, and that
record and the waiting one then hold both estimate buffers, so no later
subband can start. The sums are therefore free for the next subband whatever
``nrg_ready`` does, and the energy stream needs no stall of its own. Non-DMRS
symbols are taken at full rate and dropped. The join FIFOs absorb 32 cycles of skew between the panels' streams; a panel further
ahead is held by its estimate buffers, which the top releases only after it has
gathered the subband on all four panels.

Latency
-------

A subband's selected list leaves at most 150 cycles after its last subcarrier
enters, with no contention (``sel_ready``, ``est_ready`` and ``stat_ready``
high from the subband's first beat). The budget, which the RTL must meet and the
testbench measures:

============================================================ =======
Step                                                         Cycles
============================================================ =======
Ingress port register and skid buffer                        2
Spatial DFT, last beat in to last beam out                   16
Pilot product and despreading                                3
Estimate write of the last PRB (16 words in each macro)      16
Energy and subband sum                                       6
Filter (history already read) and output register            4
Header and energy stream, 4 ports x 16 beams                 65
Top input register, join FIFO, candidate sort, insertion     5
Last port's list on ``sel_*`` (K beats)                      12
Output register                                              1
Total at K = 12                                              130
============================================================ =======

Clocks, resets and test
-----------------------

``clk`` is 983.04 MHz (SDC period 1017 ps) and ``pclk`` 100 MHz, asynchronous.
In scan shift both run at 10 ns. Clock gates (``bse_clock_gate`` on
``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) stop each unit while it has
no work in flight; an output stage holding valid data is never gated.
Synchronizers (``bse_sync``) are two flops.

The ingress receives beats in every symbol, but only the beats of a DMRS
symbol go on to the DFT, and such a symbol can start only on a DMRS record in
the queue. The ingress gate is therefore open while a DMRS symbol is in
progress, while a DMRS record is queued, taken or dropped and not yet sent,
in the cycle in which one stands in the record register, and while a first
beat waits for its record. The antenna data and written-flag registers, the
skid entry, the beat counters and the subband record fields are behind it. The
port's valid, first, slot and symbol registers, the record register and the
queue stay on the free clock, because every symbol's first beat is matched
against the queue and a gate for the port registers would need its enable
straight from the pins. The estimate memories' read-data registers are clocked
only in the cycle after a read.

Each reset is synchronized in assertion and release in its own domain by a
``bse_reset_sync``, so the clock must run during reset, and is also
synchronized into the other domain. ``test_mode`` bypasses the reset
synchronizers. The partition's reset comes from the top's synchronizer and is
registered once more in each panel. The minimum lengths in the interface note
cover the two-flop synchronizers on both sides, the partition register and
the commit handshake.

Full scan: flops are mapped to ``DFFHQN`` cells and swapped to ``SDFH`` after
floorplan, then stitched by placement into eight chains per panel and five
in the top (four on ``clk``, one on ``pclk``). No chain ends on a
synchronizer's first stage. The scan ports stand in the RTL of both levels.

Clock trees
~~~~~~~~~~~

Both levels build their trees on the placed design with the same rules. The
root buffer is an LVT ``BUFx16f`` and the tree uses LVT ``BUFx4`` to
``BUFx12f``, the flops' threshold flavour. Leaf buffers drive clusters of at
most 20 clock pins within 30 um, and trunk buffers are at most 50 um apart.
Clock nets route on M4 to M6 in the partition and on M4 to M7 in the top.
Their wire RC is estimated as M5 (19 ohm/um) in place of the platform's
clock-wire value (51 ohm/um), which belongs to a lower layer.

The clock gates are the RTL's ``bse_clock_gate`` wrappers on ``ICGx1``, one
for each group of registers that shares an enable. Every gate takes its
free-running clock, and no gate sits behind another. The tree builder treats
each gate as a sink of the upper tree and builds a subtree below it. The
partition has 37 gates.

The tree builder would give the SRAMs a tree of their own, balanced apart from
the registers. Their clock pins are therefore taken off the net before the
tree is built. Once the tree stands, each SRAM takes its clock from the input
net of its nearest leaf buffer, through an LVT ``BUFx16f`` placed beside that
leaf and an LVT ``BUFx8`` at the SRAM's clock pin. The SRAM is then as deep in
the tree as the registers around it, and the long wire to its pin loads its
own buffers, not the tree. The partition's five SRAMs hang on the free-running clock in this
way.

The builder balances the gated subtrees against the rest of the tree only
coarsely. The register groups are therefore balanced afterwards at SS, first
the group behind each gate and then the group behind each leaf buffer. A group
whose mean arrival is more than 10 ps earlier than the arrival that nine leaf
groups in ten reach gets LVT ``BUFx2`` delay buffers (about 20 ps each) at its
gate's or leaf's clock input until it is within 10 ps. The SRAMs are hung
before this step and left out of it, because their inputs need about 50 ps of
hold at every corner while they have setup slack to spare. Timing is then
repaired with the built tree at SS and FF together: data-net slew to 128 ps,
setup, and hold to 10 ps beyond the hold uncertainty at both corners. These
repairs run again after global routing, and slew and hold once more on the
routed layout.

The partition's insertion delay is its mean register clock arrival from its
``clk`` pin, to which its port budgets refer, read midway between early and
late arrival as the budgets are. The view stage writes it for each corner in
the same session as that corner's timing view, from the routed layout and
with no driving cell on the port, since at the top the pin is driven by the
top's own tree. On P10 it is 292.8 ps at SS and 222.7 ps at TT. The stage
reports' mean register arrival counts from the driving cell that the
partition's constraints put on the port, 36.7 ps more at SS (329.5 ps). The
earlier figures below, from run C1 of the panel clock tree record (estimated
parasitics) and from the first routed panel (extracted parasitics), are stage
report figures of that kind:

===================================== ==================== ====================
Figure                                Clock tree run C1    Routed panel
===================================== ==================== ====================
Mean register clock arrival at SS     350.0 ps             337.6 ps
Mean register clock arrival at FF     204.6 ps             199.3 ps
Flop clock arrival at SS, late        356.4 to 403.9 ps    348.1 to 385.2 ps
SRAM clock arrival at SS              385.8 to 393.8 ps    372.4 to 383.7 ps
Largest clock-pin slew at SS          64.0 ps (SRAM pin)   55.8 ps (SRAM pin)
Clock buffers, all kinds              726, 156.7 um2       726, 156.7 um2
===================================== ==================== ====================

Run C1 added 110 delay buffers in the balancing step.

In the top, the ``clk`` and ``pclk`` trees are built, balanced and repaired as
in the partition. Each table SRAM stays below its own clock gate in
``bse_selection_table``. It is taken off the gate's net before the tree is
built and then hung on the input net of the nearest leaf buffer of that
gate's subtree, through a buffer of that leaf's cell placed at the SRAM's
clock pin. When the subtree has no leaf buffer, the SRAM hangs straight on the
gate's output.

The four partition clock pins are also taken off the tree and fed by a
separate branch. A root buffer stands 20 um south of the ``clk`` port, one
buffer midway between it and the pins serves each pair of partitions (the two
western and the two eastern), a trunk buffer halfway between the root and each
pair buffer feeds it, and one buffer stands 6 um north of each partition's
clock pin. All of them are LVT ``BUFx16f``. The partition's
registers sit a whole internal tree below that pin, so the branch is kept
short and the top's own registers are delayed instead.

Each level's port budgets refer to that level's mean register arrival, and the
two must meet at the boundary. Once the branch is built, LVT ``BUFx4`` buffers
are chained at the root of the top's register tree, below the ``clk`` port,
until the top's mean register arrival at SS is no more than 10 ps short of the
mean arrival at the partitions' clock pins plus the partition's insertion
delay, less a routing offset of 14.3 ps. The offset is what routing moved the
two sides apart on run R1: there the routed partition pins arrived 22.6 ps
before the placement estimate at the end of the tree stage, and the top's
registers 8.3 ps before it, because the branch's long wires run on the upper
clock layers, whose resistance is below the estimate's. The match is made at
SS only. Before this rule, R1 aimed at the stage report's insertion delay
without the offset and its top registers arrived 79.1 ps after the
partitions' at SS (36.7 ps of it the driving cell, the rest the routing
offset). Tree loads more than 45 um from their tree buffer get ``BUFx16f``
repeaters at most 45 um apart before the slew step, since the placement
estimate missed the routed wire of such loads on R1.

The tree is built to these targets:

===================================== =========================================
Target                                Value
===================================== =========================================
Hold slack after repair, SS and FF    10 ps beyond the 5 ps hold uncertainty
Data-net slew in repair, SS           128 ps (signed off at 160 ps)
Top's mean register arrival, SS       partitions' clock-pin arrival plus the
                                      partition's insertion delay less the
                                      routing offset, at most 10 ps short
===================================== =========================================

The specification sets no limit on clock-pin slew or skew. The figures above
for them are measurements.

Partition views
---------------

The top reads the partition through an abstract LEF and a Liberty view for
each corner, each view written from the routed partition in a session of its
own. The timer's own model sets the constraints' derates aside, measures its
checks at an ideal input slew and gives each output its late delay only; at
the boundary it read setup about 50 ps better than flat timing (review R43).
The view stage therefore measures every arc per port, from the clock edge at
the ports:

============================ ==============================================
Arc                          Measured
============================ ==============================================
Setup and hold of an input   with the derates, over data slews of 5 to
                             160 ps and clock slews of 5 to 60 ps
Setup and hold of a scan     as for an input, with the functional case
input                        analysis of ``scan_en`` and ``scan_in`` lifted
Clock to output              without derate, early and late apart, over
                             clock slews of 5 to 60 ps and loads of 0.5 to
                             32 fF
============================ ==============================================

The top derates the clock-to-output arcs as it derates any cell. The early
and late arcs of an output carry different ``sdf_cond`` values, because the
timer merges two otherwise equal arcs into one. The stage writes the same
arcs again as an early and a late file, with one arc each and no condition,
which is the form handed off. It also writes the partition's insertion delay
for the corner. Each port's arcs relate to the clock of most of the
registers that it meets. A port whose hold the constraints cut, such as a
reset into its synchronizer, keeps no arc, since its bound is a maximum
delay and no arc from the clock edge.

The arcs are read as pin slack at the ports with clock reconvergence
pessimism removal off. No port path shares a clock path with its check, so
nothing is lost, and in OpenSTA a pin's slack can otherwise take the credit
of another path to the same endpoint. A comparison of pin slack with flat
timing met that credit at four control inputs and read the views up to
70 ps pessimistic there. By the worst path through each partition pin, the
views of T15's top agree with flat timing within 4.1 ps into the partition
and 10.4 ps out of it at SS (run record "Partition views against flat
timing"). Its largest error reads hold out of the partition 8.9 ps better
than flat timing, so the flat timing check stays the measure at the
boundary.

Memories
--------

============================== =================== ===== ================================
Instance                       Macro               Count Where
============================== =================== ===== ================================
estimate store, 2 x (A, B)     ``fakeram_256x64``  16    4 in each panel
energy history                 ``fakeram_256x128`` 4     1 in each panel
selection table                ``fakeram_256x128`` 2     top strip
============================== =================== ===== ================================

Each macro stands behind a wrapper (``bse_sram_256x64``,
``bse_sram_256x128``) that captures read data only in the cycle after a read
and holds it otherwise, because the kit model drives X on a cycle without
``ce_in``. In ``bse_sram_256x64`` the capture register is behind a clock gate
that opens in that cycle alone. ``bse_sram_256x128`` keeps a load enable
instead, because in the top its wrappers already stand behind the table's
gates. The kit model also ORs each write into the old word, so the
project's own models in ``rtl/models/`` replace it in every simulation and are
named as the macros' models for sign-off. The macros have a typical timing
view only, so their paths carry a 10% derate and figures that rest on them
are estimates.

Floorplan
---------

The outline is a rectangle of about 3:1 with the four panels in a row along
the south edge (R0, R0, MY, MY) and the top's logic and table macros in a
strip along the north edge. Partitions start at 53% utilization, counted
as standard-cell area after scan insertion over the core less macros and
their halos, and route on M1 to M6; the top routes to M7, and M8 and M9 carry
power. Channels between partitions are at most 12 um wide. The panel width is
a multiple of 0.432 um so that mirrored copies keep their pins on the top's
grid. The outline is derived from the trial synthesis in the integration
note.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins
on M6. The top has rails and straps in every row it owns and an M8/M9 mesh
over the die. For IR analysis the top is fed by flip-chip bumps on a 50 um
grid for each rail (the rails offset by 25 um), 16 um pads on M9, and each
SRAM counts 3 mW. The 3% static drop is shared as 2.0% for the top and 1.0%
for the partition.

Idle power
~~~~~~~~~~

The idle figure is taken over the whole block: the standard-cell power of the
four partitions and the top together while a symbol without DMRS streams in,
over their standard-cell power while a full-carrier DMRS symbol that ends a
selection streams in. Both windows come from the sustained workload run of
the testbench, one symbol's ingress each, and the power is computed at SS with
the extracted parasitics and the netlist simulation's activity. SRAM power is
left out of both.

.. code-block:: text

   idle figure = (4 x P_idle(bse_panel) + P_idle(bse_top))
               / (4 x P_full(bse_panel) + P_full(bse_top))

The figure must be at most 0.15. Each level's own ratio is reported beside it
but is not a target, since the top's clock distribution to the partitions
runs in both windows.

B0 stepping
-----------

A0 is signed off at the base rules. The B0 stepping raises the hold
uncertainty to 10 ps at SS and FF in both modes and limits the slew of data
nets to 110 ps at SS. Clock nets keep the A0 limit of 160 ps, because the
clock tree is frozen. B0 is an ECO on each level's routed A0 database, first
on the partition and then on the top, which reads the partition's B0 views
and GDS. Every other target stands as for A0.

The ECO keeps the function, the clock tree with its wires, the macros, the
pins and the power grid of A0. It adds no flop and keeps every register's
name, and a register changes only its threshold voltage, since A0's clock
wire ends on its pin. The route lays every signal net again around A0's
clock wires. Hold is mended
first by changes that add no instance: cells of a short path take a slower
threshold voltage of the same footprint or a weaker size, and A0's hold
buffers become delay cells. Only then are delay cells added. Data-net slew is
mended by sizing the driver, and only then by a buffer that takes the far
half of the net's loads. Cells that keep their footprint stay where they are
during legalization, so only new and resized cells move. Setup that these
changes and the new wires cost is won back by a faster threshold voltage at
the same footprint, on the global route's estimate before the route. After
the route, a touch-up on the extracted wires changes only threshold voltages
at the same footprint, for setup, slew and hold, so that no wire changes. A
data net still over 108 ps at SS after that is split by a buffer that takes
the far half of its loads with 25 ps of setup slack or more, and only the nets
so changed are routed again; every other wire stays as the touch-up left it.

The bounds on the ECO are counted over every instance of the A0 database
except fill and tap cells: standard cells, clock-tree cells and macros, with
each partition one instance of the top. An instance is added when its name is
not in A0, and moved when its location or orientation differs from A0's.

=============== ================= ===================== =====================
Level           A0 instances      Added, at most (3%)   Moved, at most (5%)
=============== ================= ===================== =====================
``bse_panel``   46,437            1,393                 2,321
``bse_top``     31,529            945                   1,576
=============== ================= ===================== =====================

The A0 counts are those of run M1's ECO databases. The hold uncertainty is
read from a constraints file after A0's. The slew limit of data nets is not
in the constraints, because the timer gives a clock's data-path slew limit to
the pins of its propagated tree as well, and three pins of the frozen A0 tree
of the partition read over 110 ps at SS (113.6 to 117.1 ps). The project's
own check measures it on the data nets instead.
