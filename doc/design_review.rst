Design review
=============

The plan was reviewed before any design work by reading the requirements and
the plan only, working concrete cases through it. A second reading of the plan
added rows R21 to R26, and R27 and R28 were found while the RTL was written.
Each row gives the failing case, its severity, the fix now in the
specification, and the bench run or flow run that shows it. Bench runs are
named by their ``+test`` argument (doc/verification.rst, "Runs").

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Settings followed the timer's current symbol, while the FFT delivers symbol n during timer symbol n+1, so DMRS symbols were gated or dropped and a late symbol wrote the next slot's table
     - serious
     - One record per strobe, queued per panel and taken with the data; an empty or full queue is an error
     - ``workload`` (data one symbol behind the strobe), ``missing`` (missing and extra strobe)
   * - R2
     - Gates keyed to the timer stopped units with subbands in flight; a gated skid buffer repeated a beat
     - serious
     - Gates enabled by occupancy; an output stage holding valid data is never gated
     - ``backpressure`` (``est_ready`` low across a symbol boundary)
   * - R3
     - The gather had no list storage, and the one-PRB subband's lists arrived while subband 16 was still being gathered
     - serious
     - Lists kept in the selection table, read on every DMRS symbol of the slot
     - ``workload`` (subband 17)
   * - R4
     - A stalled energy stream let the next subband's first PRB overwrite the accumulators
     - serious
     - The filter empties the sums into the history within 90 cycles and the stream reads the history, so a stall can't reach the sums; 32-beat join FIFOs; estimate buffers hold a panel that runs ahead
     - ``backpressure``, ``skew``
   * - R5
     - Toggle handshakes broke when one domain was reset alone
     - serious
     - Each reset synchronized into the other domain, both ends cleared, a full transfer after either reset, ``apb_pslverr`` for core accesses during a core reset
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - R6
     - The energy history was never initialized
     - serious
     - A valid flag per history word, cleared by reset and by a clear
     - gate simulation from random starts (sign-off, not yet run on a netlist)
   * - R7
     - A framing error on one panel misaligned the four energy streams for good
     - serious
     - A header for every subband of every DMRS symbol; tags checked at the join
     - ``framing`` (early first beat, extra beats), ``faults``
   * - R8
     - Bumps 100 um apart per rail drop several percent against 2.0% for the top
     - serious
     - Bumps on a 50 um grid per rail, feed points across each pad
     - IR run on the first floorplan (runs/index.rst)
   * - R9
     - 53% counted without halos and pin channels put the panel near 68%
     - serious
     - Utilization over core less macros and halos; outline from the trial synthesis
     - floorplan check in CI
   * - R10
     - Pilot removal by sign and swap is wrong for a pilot of (+-1 +-j)/sqrt(2)
     - moderate
     - One add or subtract per component, gain in the estimate shift
     - ``workload`` against the model
   * - R11
     - The 1600-step advance could not finish in a gated pilot unit; CDM group 1 may need its own ``c_init``
     - moderate
     - The timer advances x2 by a constant GF(2) matrix; two generators, group term by register
     - ``group``
   * - R12
     - Several DMRS symbols in a slot filtered several times and overflowed the table
     - moderate
     - Selection and filtering once per slot and subband
     - ``group`` (three DMRS symbols in a slot)
   * - R13
     - The last subband was gathered as 16 PRBs
     - moderate
     - The record's PRB count sets the reads and the exponent's span
     - ``workload`` (subband 17)
   * - R14
     - Asynchronous assertion into synchronous logic entered reset on different edges
     - moderate
     - Resets synchronized in assertion and release; valid and ready low in reset
     - ``reset_core``, ``reset_both``, ``reset_apb`` (test mode)
   * - R15
     - A0 hold closed with 5 ps left many SRAM inputs within reach of the B0 rule
     - moderate
     - A0 repairs hold to 10 ps beyond the uncertainty and slew to 128 ps
     - B0 ECO run (not yet run)
   * - R16
     - Top cells in the south band and channels had rails but no straps
     - moderate
     - Straps in every row the top owns
     - unconnected-supply check in CI
   * - R17
     - Configuration written across a symbol start was applied half
     - minor
     - Staging registers and a commit; taken at the next slot
     - ``commit`` (commits at four points of a strobe)
   * - R18
     - The kit's SRAM model ORs writes into the old word
     - minor
     - The project's own models, named as the macros' models
     - every simulation
   * - R19
     - 4 KB tables do not fit a 12-bit APB space
     - minor
     - Index register and data window
     - ``commit`` (both tables read back)
   * - R20
     - A mirrored panel whose width is no multiple of the track pitches loses its pins' tracks
     - minor
     - Panel width a multiple of 0.432 um
     - top routing (not yet run)
   * - R21
     - Records paired with data by order alone, so one lost record or dropped symbol misaligned them for good
     - serious
     - ``ing<n>_slot`` and ``ing<n>_symbol`` with the first beat; a panel takes the matching record, drops older ones, and drops data that has none
     - ``reset_traffic`` (record lost in mid-traffic), ``missing`` (symbol dropped on one panel)
   * - R22
     - On later DMRS symbols nothing told the gather that a subband was complete on all panels
     - serious
     - Every panel sends a header for every subband of every DMRS symbol; the gather starts from the joined headers
     - ``group``, ``skew``
   * - R23
     - A lost first DMRS symbol left later symbols sending an older slot's lists, or random contents after power-up
     - serious
     - Written flags per subband and table, cleared at the table switch; a subband selects on the next DMRS symbol while its flag is clear; configuration changes only at a slot start
     - ``missing`` (first DMRS symbol lost), ``framing``
   * - R24
     - A core reset made half-written staging registers live
     - serious
     - A committed copy in the ``pclk`` domain, changed only by a commit, is what a reset transfers again
     - ``reset_core``
   * - R25
     - Tables chosen by slot parity failed when all uplink slots had one parity
     - moderate
     - The table switches at each slot's first DMRS record and travels in the record
     - ``group`` (slots 3, 7, 11, 15)
   * - R26
     - Bad subbands still updated the history
     - moderate
     - A bad subband writes no history and leaves its valid flags alone
     - ``framing`` (bad subband), ``faults``
   * - R27
     - A subband bad on one panel only is filtered on the other three, and when it selects again on the slot's next DMRS symbol they filter it twice in that slot
     - minor
     - None: it needs a fault on one panel, and the next slots pull the value back; stated in the specification
     - ``framing`` (the model has the same behaviour)
   * - R28
     - In the estimate store a despreader write and an energy read-back meet on one macro only if the pipeline timing changes; the write would win silently
     - minor
     - None yet: they are at least one PRB apart at every input timing; no assertion guards it
     - not covered
   * - R29
     - The panel's idle standard-cell power is 17.4% of full load against 15%: the ingress takes antenna data in every symbol, and the estimate memories' read-data registers stay on the free clock
     - moderate
     - The ingress's data, skid, counter and record-field registers are gated while no DMRS symbol or DMRS record is in flight, and each estimate memory's read data behind a gate opened by a read (b4e69d2): the placed panel went from 0.171 to 0.122. The history memory's wrapper stays ungated
     - the idle-power check on the placed panel, runs P6 and P7 (runs/idle_gating.rst), and on the routed panel of P8d: 0.130 (runs/own_checks.rst)
   * - R30
     - The flow never times the scan ports in shift mode: it holds the scan inputs in functional mode and cuts the scan enable as a false path, so sign-off found hold misses behind them
     - moderate
     - Scan inputs: hold chains in the ECO stage (run R5). Scan enable: the ECO stage times it as in shift mode and buffers each pin within 10 ps of a miss (deb2bb9)
     - sign-off runs S1 and S2 of the panel; trial E1 passed sign-off's slack check
   * - R31
     - The panel's functional constraints give the scan outputs no output delay
     - minor
     - The scan outputs take the 508 ps budget of the other outputs (deb2bb9)
     - sign-off's constrained check, early and whole runs; trial E1 passed it
   * - R32
     - The top's leaf buffers of gated subtrees drive long wires whose delay placement parasitics understate. The stage summary's register arrival range (425 to 643 ps) mixes clk and pclk registers; on clk alone they arrive within 601 to 650 ps
     - moderate
     - Clock gates moved beside their subtrees; the long leaves remain, and the summary's range is to be given per clock (runs/top_route.rst)
     - the top's clock tree and global route runs
   * - R33
     - The top's detailed route converges slowly (726 violations after four passes, about 30 minutes a pass): the band of rows above the partitions' north edges holds the join FIFOs, port and hold buffers at up to 0.86 of the row area, and four in five of the remaining violations lie there
     - moderate
     - The routers' reports name the join FIFOs' gated clock nets, which the tree builder gave double spacing: the top's tree script now keeps the non-default rule on the free trees only. On trial T10 the first two passes left 12,057 and 2,461 violations in 28 and 32 minutes at 3 threads, against T7's 14,348 and 4,074 in 36 and 55 at 8, and the router reached zero in its eighth pass after 85 minutes. Padding every cell by two sites had cut the first pass by 13% (T8); a partial placement blockage stopped placement's own check
     - the top's routing runs T7 to T10 (runs/top_route.rst)
   * - R34
     - The idle clock gating leaves the history memory's wrapper and the ingress's record register on the free clock, and opens the ingress gate in the symbol before each DMRS symbol while its record waits
     - minor
     - None: in the top the same wrapper stands behind the table's own gates, where a second gate may not follow, and the record register must see every first beat (runs/idle_gating.rst)
     - the idle-gating change (b4e69d2)
   * - R35
     - The top's hold buffers come near the limit of a tenth of the cell area: 9.41% after finish on trial T10, most on short register-to-register paths in the beam sorter and the gather unit
     - moderate
     - None yet: balancing the tree to its latest leaf group instead of the 90th percentile put in more hold buffers, not fewer (runs/top_route.rst, T10). With the delay cells in hold repair (9437a87) the top's own check reads 8.65% on R1's ECO database
     - the top's own cell check on R1 (runs/own_checks.rst)
   * - R36
     - The selection record's registers in the strip's centre drive the symbol data of all four partitions; the path to the farthest partition's pin took eight buffers and missed setup by 35 ps after finish on trial T10
     - minor
     - The ECO stage's threshold-voltage swaps mended it (8 cells, +33.5 ps); a register stage nearer each partition would give margin
     - trial T10 (runs/top_route.rst)
   * - R37
     - The router's incremental run on a repaired database stopped on DRT-1231 (a pin with no access point inside its routing window) at scan-enable pins of flops that no repair had touched, in the partition's finish stage of P8d; retries beside the named pins met new such pins
     - moderate
     - A failed incremental route is followed by a full one from the global route's guides, in a new session (ac6e03f, 8b90a7e); the ECO stage's scan hold buffers moved into the finish stage so that one route serves both (d9bd35e). P8d's full route took 2 h 35 min and left 119 violations in one square by the ingress entry registers, where 441 hold buffers stand among 984 cells, 246 of them on paths from the inputs and 167 on paths out of ingress registers; the ingress registers' clocks come later than the mean arrival that the input budgets count from. Every hold repair now allows the kit's delay cells (9437a87): one HB4xp67 gives about 29 ps at FF where the chains took two or three BUFx2, the square's hold buffers fell from 958 to 556 at the tree stage, and P9's route stage and its finish stage's full route both reached zero violations in eight passes. The incremental route still stops on DRT-1231 with new cells a site clear of their neighbours (c49dc24), so each finish stage routes in full (31 min at the partition on P9). Open: the incremental route's stop itself
     - the partition's finish stage of P8d; P9 and its sign-off run S8 (runs/panel_route.rst)
   * - R38
     - The partition's supply vias onto the SRAMs' 96 nm M4 pins had 96 nm M4 pads, an even multiple of the width that the deck forbids (M4.W.3); the partition's own sign-off run samples windows of the die and passed, and the top's run found 5,177 markers over all four partitions
     - moderate
     - The ECO stage copies each such via with a 72 nm pad and one row of cuts (709d1b9); at the partition's next run from its floorplan the grid stage is the place for it
     - the top's trial sign-off run S4 (runs/top_route.rst)
   * - R39
     - The APB clock's root stood 309 um from its port, a gather capture word's leaf buffer 88 um from its registers, one tie cell held 36 SRAM pins, and a scan input's hold chain left 345 um of wire on its port buffer: slew misses at S4
     - moderate
     - Clock port repeaters, leaf moves and splits and one tie cell for each load in the top's tree stage, repeaters on long scan input wires in the finish stage (709d1b9, d9bd35e); tried on the tree stage alone (T11)
     - the top's sign-off run on the frozen partition's views
   * - R40
     - The finish stage repairs hold and slew on the routed wires, then routes in full after DRT-1231, so its repair no longer matches the wires: P9 left one scan input at -1.9 ps of hold at FF and one net at 162 ps of slew, and four register clock pins hung straight on trunk buffers read 68.3 ps at TT (limit 60) after the new route
     - moderate
     - The ECO stage swaps threshold voltage without routing: RVT twins along a path short of hold, an SLVT twin for the driver of a net over 150 ps and for a clock buffer over 62 ps at its register pins (01e7a6e, 9c9af80, 99c9939). The clock pins improved by 3% only (wire-bound) and stay listed; the tree stage should give registers on a trunk buffer a leaf buffer of their own
     - P9, S7 and S8 (runs/panel_route.rst)
   * - R41
     - The top's clock and data slew after S6: delay buffers of the balancing before groups of 20 register pins (92.5 ps at SS), moved leaves lengthening their parent's wire, the held test_mode net (239 um, 301 ps) and BUFx2 repair buffers on 70 to 100 um wires
     - moderate
     - Clock buffers upsized or repeated by load slew, BUFx6f delays before register groups, test_mode repeaters, repair buffers at most 60 um apart (7549b10, bff376e): the worst clock-pin slew at SS after the tree stage fell from 92.5 to 41.2 ps on T12's placement (T13), and S10's clocks check passes at TT. Six gather leaf inputs then read 210 ps at S10, wire-bound, which the placement estimate had put under the 120 ps threshold; tree loads over 45 um from their buffer now get BUFx16f repeaters at most 45 um apart (78ee32e, 19 repeaters on T14)
     - T13; R1 and S10 (runs/top_route.rst)
   * - R42
     - The top's tree stage aims its registers at the partitions' pin arrival plus their insertion; on R1 the top's registers arrive 79.1 ps after the partitions' at SS, and the flat timing check finds -42.0 ps of setup from top to partition and -12.6 ps of hold from partition to top. Read midway between early and late arrival, 36.7 ps of the gap is the driving cell that the partition's stage report counts into its insertion delay, and 14.3 ps is routing, which brought the partition pins 22.6 ps and the top's registers 8.3 ps before the placement estimate
     - serious
     - The view stage writes the partition's insertion delay from its clock pin with no driving cell (292.8 ps at SS on P10), the tree stage reads both sides midway between early and late and aims 14.3 ps short for routing (78ee32e). T14's tree stage put 6 root delay buffers in place of R1's 9, and its registers at 493.8 ps against 490.1 ps
     - R1, S10 and the flat timing check (runs/own_checks.rst); T14; M1, where the clock match reads 10.0 ps at SS and the flat timing check passes
   * - R43
     - The partition's timing views are optimistic at the boundary. write_timing_model ignores the constraints' set_timing_derate, and it writes scalar setup and hold arcs at the ideal input slew of its session. On the input sym_data[11], whose register sits behind two HB4xp67 delay cells, the SS setup arc is 12.2 ps where flat numbers give about 68 ps; with an 80 ps input slew the arc reads 37.0 ps. The top's flow and the sign-off tool both time the top with these views, so setup through the partition's inputs is read about 50 ps better than the flat timing check reads it
     - serious
     - The view stage measures each port's setup and hold with the derates over data and clock slew, and its early and late clock-to-output apart over clock slew and load (779b911). It reads pin slack without reconvergence credit and measures the scan inputs too (776b7d9, 5744112). On T15 the views agree with flat timing at every partition pin within 4.1 ps into the partition and 10.4 ps out of it at SS; hold out of the partition reads up to 8.9 ps better than flat, so the flat timing check stays the measure
     - The flat timing check on S10's top and S14's partition (runs/own_checks.rst); T15 on the views against flat timing, pin by pin at SS and FF in both modes (runs/partition_views.rst)
   * - R44
     - The top's standard cells burn 2.88 mW when idle against 3.46 mW at full load (0.8324 at the top on R1); with the four partitions' 0.1278 the design's idle figure is 0.162, over the specification's 15%. Clock distribution is 1.75 mW of the top's idle power: the free trees of clk and pclk, with the balancing step's delay buffers (249 on clk and 49 on pclk at T14's tree stage), toggle whether the units work or not
     - serious
     - T15 read by instance (runs/top_idle_hold.rst): the free clk distribution drew 1.57 of the top's 2.87 mW idle, 0.31 mW of it in 33 trunk delay buffers of the tree builder's latency balancing and 0.26 mW in the balancing step's delays ahead of the gates; leakage at SS was 0.80 mW at the top and 45% of the partition's idle power. The builder's trunk delays are taken out and the balancing delay goes behind each gate, in front of its subtree (1676f7e); the ECO stage of both levels swaps logic cells with setup slack one threshold flavour slower (SLVT to LVT, LVT to RVT), which took 25,888 of the partition's cells and setup at SS from 19.5 to 15.4 ps. The pclk tree stays free: at 100 MHz it drew 0.03 mW. The specification now states the idle figure once, for the whole design, and the check fails on that
     - The idle power check on R1 and T15 (runs/own_checks.rst, runs/top_idle_hold.rst); M2
   * - R45
     - The top's hold buffers stood at 8.6 to 9.4% of its cell area (M1, T15) against the 10% limit, with B0 to add 5 ps of hold uncertainty. By path class on T15, 3,375 of 4,522 sat on scan links: stitched by location before the tree exists, 4,777 of 5,589 links joined flops under different leaf buffers, whose clocks with the derates differ by 20 to 60 ps at FF, and one HB4xp67 each mended 2,945 of them
     - serious
     - The tree stage walks each chain again by leaf buffer once the tree stands, keeping each chain's flops and ends (1676f7e): on T15's tree the links between leaves fell from 5,127 to 808, and the stage's hold repair inserted 1,164 to 1,222 buffers where M1's had inserted 3,653
     - T15 (runs/top_idle_hold.rst, ``make report_hold_buffers``); T16; M2
   * - R46
     - M2's top failed sign-off's port skew at SS in func mode: 61.0 ps against 50.85 ps, with 86 of 271 port registers late (sel_data[9] at 539 ps, mean 478 ps; M1 read 30.3 ps). The sel output stage's clock gate hangs on a leaf buffer behind two far-load repeaters, and once the tree builder's trunk delays were taken out (R44) nothing lifts the other groups toward these late port groups, since the balancing step only delays early groups
     - serious
     - Traced on M2's routed top: the sel stage's gate stood 20 um from the clk root buffer but hung on a leaf buffer 90 um west of it, which the tree builder had placed among the unit gates where the placer left them, and two far-load repeaters led back. The tree stage now hangs a gate that stands over 30 um from its leaf on the nearest leaf of the same free tree (183e596): on M2's placement 7 gates moved, the sel stage's from 133.8 um to 3.8 um, and every top port register lies within -11 to +14 ps of the mean at the tree stage (T20). The ninth-decile balancing target rose 8.6 ps with the late sel groups gone (666 delay buffers in place of 558), and setup after the tree stage's repair fell from +14.9 to +8.7 ps on the clock-gate enables of the join FIFOs. Balancing every group to the latest one was tried first and dropped: 1,418 delay buffers, setup at -55.3 ps before repair (T19)
     - T20 at the tree stage; M3's top sign-off (runs/make_signoff.rst)
   * - R47
     - Every incremental detailed route after an edit of a routed database stops on DRT-1231 (a pin without an access point) at the scan-enable pin of an SDFHx1 that no edit touched: the partition's finish stage on M1 and M2, the top's finish stage on M3 (``u_beam_sorter.out_entry[48]``), and each of B6's three B0 sessions at a new pin. The stages then route every signal net again: 38 minutes at ten threads for the partition, about two hours at four, and the full route moves the slew of untouched nets by up to 25 ps
     - serious
     - On M2's partition, a fresh pin access gives ``chain[203]/SE`` its preferred access point on M1 in a gcell where A0's guides for its net hold only M3. The router's pin access picks one pattern for each class of like cells from a representative, so an edit anywhere can move access points of untouched pins, while a net whose wires are destroyed keeps its old guides. The B0 stage now runs pin access on the edited database before its incremental global route ends and routes every net that lost its wires again globally (b0.tcl): on B8 the first pass ran through without the stop. The finish stages of A0 keep their full-route fall-back. On M4 that route ran without the stop but left 16,168 violations after its first pass and 1,984 after its third, at 27 to 32 minutes a pass over the whole partition at four threads, as many as a full route, and was stopped unfinished after 2 h 23 min. The B0 stage therefore now routes in full from the start (1043d16): on B9 the partition's route took 54 minutes at ten threads and ended clean, and on B10 the top's took 42. A probe on M4's partition (the finish stage cut before its route, four threads) found the cause of the stop: the route stage had split net729's M2 wire at a router worker's edge (x = 19.95 um) and left a stub ending on the scan-enable pin's bar, away from its only preferred access point (M1, x = 20.925 um). In the incremental passes a worker that holds such a stub but none of the pin's access points takes the pin in and stops. A scan for stubs of this kind finds 7 nets in the route stage's database and 29 in M4's A0 partition; with their wires destroyed too, the finish stage's first incremental pass ran through without the stop but left 5,955 violations after 27 minutes, against 32 for a full route's first pass at that thread count, so the incremental route would save little and is not used. On M5's partition the finish stage's incremental route stopped again after two passes and 30 minutes (``chain[218]/SE`` and ``queue_count[2]/SI``), so the finish stage now routes in full at once (41f5fed). Open: a full route still takes about an hour a level in the finish stage, which keeps a clean ``make signoff`` of A0 and B0 longer than a session
     - B6, B8, B9, B10 (runs/b0_eco.rst); M3's and M4's finish stages, M4's B0 stage (runs/make_signoff.rst, runs/b0_eco.rst)
   * - R48
     - A held subband record streamed history words that the next filter job of the same subband had already rewritten: with panel 3 about 4,000 cycles behind and strobes 16 cycles apart, slot s's lists carried slot s+1's codes. The history address does not depend on the slot, and the record stream's fetch counted filter writes as credits without knowing whose they were
     - serious
     - A filter job of a subband waits while an earlier record of the same subband has history words left to fetch (3719e14)
     - ``skew`` (its last parts: panel 3 4,000 cycles behind, one and two subbands with a cut)
   * - R49
     - A DMRS symbol dropped by one panel's FFT left the other panels' headers waiting at the join, since the ingress dropped an unused record without a trace: their ``ing_ready`` stayed low until that panel's next DMRS symbol, or for good
     - serious
     - A DMRS record that a panel drops, behind a matching record or at an overflow, is sent as for a cut, with a bad header for each subband in its place among the panel's records (e890516)
     - ``missing`` (its last parts: a drop with the next slot enabled and disabled, a non-selecting drop, a drop pushed out by an overflow, and one pushed out inside a symbol)
   * - R50
     - A first beat that waited for an estimate buffer left its record in the queue, so strobes that came meanwhile pushed it out as the oldest: ``IRQ_STATUS`` read 0x3 and the symbol was lost
     - serious
     - A first beat takes its record when the port accepts it, into a holding register outside the queue (e890516)
     - ``backpressure`` (its last part: ``est_ready`` low for 20,000 cycles, six strobes 16 cycles apart)
   * - R51
     - The stitcher's and the floorplan check's synchronizer pattern matched the reset synchronizers only, so a top chain could end on the first stage of one of the seven handshake synchronizers without a failure
     - moderate
     - The pattern takes the first stage of every ``bse_sync`` (``*_sync.stage1*``, 556f0e9), and the bad floorplan case ends a chain on one
     - ``make check_floorplan_bad``, which requires that failure line
   * - R52
     - The B0 stage destroyed every wire but the supplies' before its full route, clock nets included, so every B0 route laid the frozen clock tree again at both levels (B9, B10). Sign-off's frozen check compares the tree's cells, places and sinks, not its wires, and passed
     - serious
     - The route session holds each clock net as a special net with its wire's shapes, and a non-default rule's spacing as bands, then attaches the wire again (48daaad, f1a2f49, 7c11e35); registers keep their footprint and place. ``make checks STAGE=b0`` compares every clock wire with A0's, and ``check_clock_wires_bad`` must fail on a moved segment. Open: on B16 the route left one violation and seven data nets over 110 ps at SS (130.7 ps), and the mended RTL's B0 has not been built with it
     - B15, B16 (runs/b0_eco.rst)
   * - R53
     - A DMRS record that a queue overflow pushed out while the panel's one lost record was still waiting vanished without a header. With panel 0 inside slot s's symbol 0 and strobes 16 cycles apart, slot s symbol 1 waited as the lost record and slot s+1 symbol 2 was pushed out after it: panels 1 to 3 held ``ing_ready`` low at the first beat of that symbol's subband 2 for good. With four panels in step and symbols 1 to 6 strobed inside symbol 0, symbol 2 sent nothing and ``ERR_COUNT`` read 47 where 54 were due. An overflow while a first beat waited behind the lost record lost its record the same way
     - serious
     - The ingress keeps a store of two lost records, sent oldest first in their place among the panel's records. A record dropped into a full store takes the place of the older one, and the join drops the other panels' headers of that symbol as older than the dropping panel's next header, so the other panels are held at most until the dropping panel's symbol in progress and any symbol whose first beat it holds have ended
     - bench run ``missing``, its last two parts
