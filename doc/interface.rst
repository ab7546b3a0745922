Pericon-BSE interface
=====================

This note gives everything that is seen at the ports of ``bse_top`` and of the
partition ``bse_panel``, and in the APB registers. The arithmetic behind the
values is in the specification (sections "Signal processing" and "Beam
selection"). Bit 0 is the least significant bit of every field, and a field
``[a:b]`` of a bus is listed from its low end.

Conventions
-----------

* Every streaming interface is valid/ready. A beat is transferred in a cycle
  in which valid and ready are both high. Once valid is high it stays high,
  with the data unchanged, until the beat is transferred.
* A ready may depend on nothing but registers, and may be high while valid
  is low.
* While the logic behind a port is in reset, its valid and its ready are low.
* Signed values are two's complement.
* ``K`` is the parameter ``BEAMS_PER_PORT`` of ``bse_top`` (6, allowed 6 to 12).
* ``P`` is the configured port count (1 to 4) and ``n`` the PRB count of a
  subband (16, or fewer for the last subband of the carrier).

Ports of bse_top
----------------

============================ ===== ============ ====================================================
Port                         Dir   Clock        Description
============================ ===== ============ ====================================================
``clk``                      in                 core clock, 983.04 MHz
``rst_n``                    in    async        core reset, active low
``pclk``                     in                 APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                  in    async        APB reset, active low
``test_mode``                in    static       1 in test; bypasses the reset synchronizers
``scan_en``                  in    static       scan shift enable
``scan_in[36:0]``            in    clk, pclk    scan chain inputs (bits 8n to 8n+7: panel n)
``scan_out[36:0]``           out   clk, pclk    scan chain outputs
``ing<n>_valid``             in    clk          antenna beat valid, panel n (n = 0 to 3)
``ing<n>_ready``             out   clk          antenna beat ready
``ing<n>_first``             in    clk          beat is the first of a symbol
``ing<n>_slot[4:0]``         in    clk          slot number of the symbol, read with ``ing<n>_first``
``ing<n>_symbol[3:0]``       in    clk          symbol number in the slot, read with ``ing<n>_first``
``ing<n>_data[63:0]``        in    clk          two antennas, I and Q (see "Antenna beat")
``tmr_strobe``               in    clk          one-cycle pulse, announces one symbol
``tmr_symbol[3:0]``          in    clk          symbol number (0 to 13), read with the strobe
``tmr_slot[4:0]``            in    clk          slot number in the frame (0 to 19), read with the strobe
``sel_valid``                out   clk          selected-list beat valid
``sel_ready``                in    clk          selected-list beat ready
``sel_data[41:0]``           out   clk          selected-list beat (see "Output beats")
``est_valid``                out   clk          estimate beat valid
``est_ready``                in    clk          estimate beat ready
``est_data[55:0]``           out   clk          estimate beat
``stat_valid``               out   clk          statistics beat valid
``stat_ready``               in    clk          statistics beat ready
``stat_data[45:0]``          out   clk          statistics beat
``apb_psel``                 in    pclk         APB select
``apb_penable``              in    pclk         APB enable
``apb_pwrite``               in    pclk         APB write
``apb_paddr[11:0]``          in    pclk         APB byte address (bits 1:0 ignored)
``apb_pwdata[31:0]``         in    pclk         APB write data
``apb_prdata[31:0]``         out   pclk         APB read data
``apb_pready``               out   pclk         APB ready
``apb_pslverr``              out   pclk         APB error
``irq``                      out   pclk         interrupt, level, active high
============================ ===== ============ ====================================================

Antenna beat
~~~~~~~~~~~~

A subcarrier takes 8 beats. Beat ``b`` (0 to 7) carries antennas ``2b`` and
``2b+1`` of the panel.

============ ==================================
Bits         Field
============ ==================================
``[15:0]``   antenna 2b, I (signed)
``[31:16]``  antenna 2b, Q (signed)
``[47:32]``  antenna 2b+1, I (signed)
``[63:48]``  antenna 2b+1, Q (signed)
============ ==================================

A symbol starts with a beat that has ``ing<n>_first`` high; that beat is
beat 0 of subcarrier 0, and ``ing<n>_slot`` and ``ing<n>_symbol`` name the
symbol. Subcarrier ``k`` (0 to ``12*NPRB-1``) is subcarrier 0 of common
resource block 0 onwards. The source sends the whole symbol, DMRS or not.
``ing<n>_first`` is read only with ``ing<n>_valid``. The first beat of a
symbol must come at least 16 cycles after the symbol's ``tmr_strobe``, since
the record takes that long to reach the panels, and strobes must be at least
16 cycles apart.

Output beats
~~~~~~~~~~~~

All three north-edge streams carry the symbol that produced them.

``sel_data``: one beat per rank of each port's list, rank 0 (strongest)
first, ports in increasing order, subbands in increasing order.

============ ===========================================
Bits         Field
============ ===========================================
``[15:0]``   filtered energy code of the beam
``[21:16]``  beam id (panel * 16 + beam)
``[25:22]``  rank (0 to K-1)
``[27:26]``  port
``[32:28]``  subband (0 to 17)
``[37:33]``  slot
``[41:38]``  symbol
============ ===========================================

``est_data``: one beat per estimate. For each subband: for each port; for each
rank; for each PRB of the subband in increasing order.

============ ===========================================
Bits         Field
============ ===========================================
``[15:0]``   I (signed)
``[31:16]``  Q (signed)
``[35:32]``  PRB in the subband (0 to n-1)
``[39:36]``  rank
``[41:40]``  port
``[46:42]``  subband
``[51:47]``  slot
``[55:52]``  symbol
============ ===========================================

``stat_data``: one beat per selected beam, after the beam's last estimate has
been transferred on ``est_*``.

============ ===========================================
Bits         Field
============ ===========================================
``[15:0]``   filtered energy code (from the selection table)
``[21:16]``  beam id
``[25:22]``  rank
``[27:26]``  port
``[32:28]``  subband
``[36:33]``  block-floating-point exponent
``[41:37]``  slot
``[45:42]``  symbol
============ ===========================================

Ports of bse_panel
------------------

The partition has one clock and a synchronous reset driven by the top's
reset synchronizer. Every port is registered inside the partition next to its
pin.

============================ ===== ======== ==================================================
Port                         Dir   Edge     Description
============================ ===== ======== ==================================================
``clk``                      in    north    core clock
``rst_n``                    in    north    synchronous reset, active low
``scan_en``                  in    south    scan shift enable
``scan_in[7:0]``             in    south    scan chain inputs
``scan_out[7:0]``            out   south    scan chain outputs
``ing_valid``                in    south    as ``ing<n>_valid``
``ing_ready``                out   south    as ``ing<n>_ready``
``ing_first``                in    south    as ``ing<n>_first``
``ing_slot[4:0]``            in    south    as ``ing<n>_slot``
``ing_symbol[3:0]``          in    south    as ``ing<n>_symbol``
``ing_data[63:0]``           in    south    as ``ing<n>_data``
``sym_valid``                in    north    symbol record valid (one cycle, no ready)
``sym_data[100:0]``          in    north    symbol record
``sym_written[35:0]``        in    north    list-written flags, table 1 in [35:18], table 0 in [17:0]
``nrg_valid``                out   north    subband record beat valid
``nrg_ready``                in    north    subband record beat ready
``nrg_head``                 out   north    beat is a record header
``nrg_data[33:0]``           out   north    header or energy beat
``rd_valid``                 in    north    estimate read request
``rd_addr[9:0]``             in    north    {buffer, half, PRB[3:0], beam[3:0]} from bit 9 down
``rd_data[63:0]``            out   north    estimate word, 4 cycles after the request
``buf_release``              in    north    one-cycle pulse, frees the oldest buffer handed out
``err_overflow``             out   north    one-cycle pulse, record queue overflow
``err_norecord``             out   north    one-cycle pulse, no record for a symbol
``err_framing``              out   north    one-cycle pulse, early first beat or extra beats
============================ ===== ======== ==================================================

Symbol record
~~~~~~~~~~~~~

The top sends one record per ``tmr_strobe`` to all four panels in the same
cycle.

============== ============================================================
Bits           Field
============== ============================================================
``[4:0]``      slot
``[8:5]``      symbol
``[16:9]``     sequence number (counts records modulo 256)
``[17]``       DMRS symbol
``[18]``       selection table of the slot
``[19]``       clear the energy history (on receipt)
``[28:20]``    PRB count (1 to 273)
``[31:29]``    port count (1 to 4)
``[35:32]``    estimate shift (0 to 15)
``[38:36]``    filter shift (0 to 7)
``[69:39]``    Gold x2 state of CDM group 0, advanced by 1600 steps
``[100:70]``   Gold x2 state of CDM group 1, advanced by 1600 steps
============== ============================================================

Subband record
~~~~~~~~~~~~~~

A panel sends one record for every subband of every DMRS symbol that it takes,
in subband order. The record is a header beat (``nrg_head`` high) and, when the
header says that energies follow, ``16*P`` energy beats: port 0 beams 0 to 15,
then port 1, and so on. An energy beat carries the filtered energy code in
``nrg_data[15:0]`` and zeros above.

============== ============================================================
Bits           Header field
============== ============================================================
``[7:0]``      sequence number of the symbol record
``[12:8]``     subband
``[13]``       selection table
``[14]``       estimate buffer that holds the subband (0 when bad)
``[15]``       bad (the subband was cut short or its record dropped; no buffer is held)
``[16]``       energies follow (selecting and not bad)
``[21:17]``    PRB count of the subband (1 to 16)
``[24:22]``    port count
``[29:25]``    slot
``[33:30]``    symbol
============== ============================================================

A good subband's header leaves after its last estimate word has been written.
Its buffer stays allocated until the top pulses ``buf_release``. Buffers are
handed out and released in order. The top pulses ``buf_release`` once the
subband's last estimate word has reached its own registers, and for a dropped
or bad record in the same order as for a gathered one.

Estimate read
~~~~~~~~~~~~~

``rd_addr`` selects buffer (bit 9), half (bit 8: 0 for ports 0 and 1, 1 for
ports 2 and 3), PRB in the subband (bits 7:4) and beam (bits 3:0). The word is
on ``rd_data`` exactly 4 cycles after the request is on the pins, and is
unknown at other times. Bits [31:0] hold the even port and [63:32] the odd
port of the half, each with I in the low 16 bits and Q in the high 16 bits.

Registers
---------

The registers are in the ``pclk`` domain. An access takes two cycles with no
wait state, except a read of ``TABLE_DATA0``, which waits for the core.
An access to an address that is not listed ends with ``apb_pslverr`` high and
reads zero. A write to a read-only register is ignored. Reserved bits read 0.

============ =============== ====== ============================================================
Offset       Name            Access Fields
============ =============== ====== ============================================================
``0x000``    ``ID``          RO     ``[31:0]`` 0x4253_4501
``0x004``    ``CARRIER``     RW     ``[8:0]`` PRB count (reset 273), ``[18:16]`` port count (reset 4)
``0x008``    ``DMRS``        RW     ``[13:0]`` DMRS symbol mask, bit l for symbol l (reset 0)
``0x00C``    ``NID``         RW     ``[15:0]`` N_ID^0, ``[31:16]`` N_ID^1 (reset 0)
``0x010``    ``SCRAMBLE``    RW     ``[0]`` n_SCID, ``[1]`` CDM-group term enable (reset 0)
``0x014``    ``SCALE``       RW     ``[3:0]`` estimate shift (reset 3), ``[10:8]`` filter shift (reset 2)
``0x018``    ``ENABLE``      RW     ``[0]`` process DMRS symbols (reset 0)
``0x020``    ``COMMIT``      RW     write: ``[0]`` commit, ``[1]`` clear energy history; read: ``[0]`` busy
``0x024``    ``STATUS``      RO     ``[0]`` core in reset, ``[1]`` commit busy, ``[2]`` table last
                                    started by a slot
``0x028``    ``IRQ_STATUS``  W1C    ``[0]`` overflow, ``[1]`` no record, ``[2]`` framing,
                                    ``[3]`` tag mismatch, ``[4]`` subband lost
``0x02C``    ``IRQ_ENABLE``  RW     same bits as ``IRQ_STATUS`` (reset 0)
``0x030``    ``ERR_COUNT``   RO     ``[15:0]`` error events, saturating
``0x040``    ``TABLE_INDEX`` RW     ``[7:0]`` word address, ``[8]`` table (reset 0)
``0x044``    ``TABLE_DATA0`` RO     word bits ``[31:0]``; the read fetches the word
``0x048``    ``TABLE_DATA1`` RO     word bits ``[63:32]`` of the last fetched word
``0x04C``    ``TABLE_DATA2`` RO     word bits ``[95:64]``
``0x050``    ``TABLE_DATA3`` RO     word bits ``[127:96]``
============ =============== ====== ============================================================

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. Each of the five ``IRQ_STATUS`` events counts one in
``ERR_COUNT`` in each ``clk`` cycle in which it is raised (the four panels'
lines of one kind count once), and events that occur while the APB side is in
reset are not recorded. A PRB count of 0 is taken as 1 and one above 273 as 273; a
port count of 0 is taken as 1 and one above 4 as 4.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

``CARRIER``, ``DMRS``, ``NID``, ``SCRAMBLE``, ``SCALE`` and ``ENABLE`` are
staging registers. A write of 1 to ``COMMIT[0]`` copies them into the
committed copy in the ``pclk`` domain and moves that copy to the core by a
handshake, while ``COMMIT`` reads busy. Writes to the staging registers during
the transfer are allowed and do not join it. A commit written while busy
copies the staging registers as they stand when the running transfer ends. The core takes a new configuration at the first
symbol record of the next slot, so a slot is processed with one configuration.

``COMMIT[1]`` (with or without ``COMMIT[0]``) makes the next symbol record
carry the history clear. After reset the core holds the reset values of the
staging registers, with ``ENABLE`` 0, so no symbol is processed until the
first commit.

Selection table access
~~~~~~~~~~~~~~~~~~~~~~

``TABLE_INDEX`` picks a word of either table. A read of ``TABLE_DATA0`` waits
(``apb_pready`` low) while the word is read from the core and returns its
bits [31:0]; the whole word is kept for ``TABLE_DATA1`` to ``TABLE_DATA3``.
The table that ``STATUS[2]`` names is the one being written in the current
slot; the other one holds the last completed slot. Reading the current table
while the sorter writes it returns each word either before or after the
write, and the order is free. The sorter's writes and the gather's reads take
the memory first, so an APB read waits at most a few hundred cycles of ``clk``.

Requests that can meet
----------------------

=============================================== ====================================================
Case                                            Outcome
=============================================== ====================================================
Sorter write and gather read on one table        The write goes first; the gather reads one beam
                                                 ahead, so its output has no gap
Sorter write or gather read against APB read     The core side goes first; APB waits
Commit transfer ending at a slot's first strobe  Whether that slot or the next one takes the new
                                                 configuration is free; it never changes inside a
                                                 slot
Two commits closer than a transfer              The second is taken when the first ends
``COMMIT`` or ``TABLE_DATA0`` during core reset  A ``COMMIT`` write or a ``TABLE_DATA0`` read ends
                                                 with ``apb_pslverr`` and changes nothing; a
                                                 ``COMMIT`` read returns busy and a ``TABLE_DATA0``
                                                 write is ignored, without ``apb_pslverr``
Core reset during a commit transfer              The transfer is dropped; after the reset the whole
                                                 committed copy is transferred again
APB reset during a commit transfer               The core keeps its configuration until the
                                                 transfer of the reset values after the APB reset
``buf_release`` and a new subband in one cycle   Both take effect; the released buffer is free from
                                                 the next cycle
Record arrives while the queue is full           The oldest record is dropped, ``err_overflow``;
                                                 a dropped DMRS record sends bad headers
Record arrives in the cycle a record is taken    The take frees its entry first, so no overflow
First beat accepted while the panel waits        Its record is taken at once and leaves the queue
Event in the cycle of a clearing write to        The event stays set in ``IRQ_STATUS``
``IRQ_STATUS``
=============================================== ====================================================

Resets
------

=========== ============================ ========================================================
Reset       Minimum length               Effect
=========== ============================ ========================================================
``rst_n``   64 cycles of ``clk``, with   All ``clk`` logic: queues, pipelines, buffers, list
            both clocks running          flags, history valid flags and the core's configuration
                                         (``ENABLE`` 0). The ``pclk`` side sees the core in
                                         reset (``STATUS[0]``), ends core accesses with
                                         ``apb_pslverr``, and after the release sends its
                                         committed copy again
``presetn`` 8 cycles of ``pclk``, with   All ``pclk`` registers to their reset values. The core
            both clocks running          keeps running; after the release the reset values are
                                         transferred as the committed configuration
=========== ============================ ========================================================

Both resets are taken synchronously in their own domain on assertion and on
release, so the logic enters and leaves reset on one clock edge. Each is also
synchronized into the other domain and clears both ends of every handshake.
``test_mode`` high passes the reset ports straight through, for scan.
The first strobe, first beat or APB setup phase after a reset may be sampled
at the third rising edge of its clock after the reset port rises, and no
earlier. An APB access whose setup phase is sampled earlier is never
completed.
