Runs
====

One row per flow run that decided something, newest last. Slack is at SS with
5% OCV and 30 ps setup uncertainty; before the clock tree the clocks are ideal.
Hold is the worst hold slack at the same corner. "Commit" is the repository
state the run was made from. A record of each decisive run is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
     - Record
   * - P1
     - bse_panel
     - placement, first RTL, LVT only
     - -126
     - -8.5
     - n/a
     - n/a
     - n/a
     - n/a
     - 0fcac27
     - panel_trial_timing.rst
   * - P2
     - bse_panel
     - placement, scan enable timed in func mode
     - -1521
     - -3675
     - 23.4
     - n/a
     - n/a
     - 7198
     - 5648d61
     - panel_trial_timing.rst
   * - P3
     - bse_panel
     - placement, shorter DFT stages, LVT only
     - -114
     - -21.6
     - 23.7
     - n/a
     - n/a
     - n/a
     - 5648d61
     - panel_trial_timing.rst
   * - P4
     - bse_panel
     - placement, LVT and SLVT with the delay script
     - +52
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 0030f34
     - panel_trial_timing.rst
   * - P5
     - bse_panel
     - placement, trial netlist
     - +89.2
     - 0
     - 23.5
     - n/a
     - n/a
     - 7323
     - 3de44ae
     - panel_trial_timing.rst
   * - T1
     - bse_top
     - placement, panels as abstracts, K = 8
     - +156.4
     - 0
     - 42.5
     - n/a
     - n/a
     - 4256
     - 3de44ae
     - sizing.rst
   * - I1
     - both
     - IR drop on the placed designs, grids densified
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - a37886c
     - ir_first_floorplan.rst
   * - T2
     - bse_top
     - placement, panels as abstracts, K = 6
     - +149.2
     - 0
     - 40.6
     - n/a
     - n/a
     - 4116
     - 851216f
     - sizing.rst
   * - C0
     - bse_panel
     - clock tree, first build, skew 131 ps, 8,685 hold buffers
     - +15.6
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - a37886c and the first cts.tcl
     - panel_clock_tree.rst
   * - C1
     - bse_panel
     - clock tree, repair at SS and FF
     - +24.9
     - 0
     - SS +10.5, FF -0.5
     - n/a
     - n/a
     - 8156
     - afbff81
     - panel_clock_tree.rst
   * - R1
     - bse_panel
     - detailed route, 24 router passes
     - +6.0
     - 0
     - SS +6.9, FF -1.1
     - 0
     - 0
     - 8192
     - ac42a92
     - panel_route.rst
   * - R2
     - bse_panel
     - finish, stopped: extraction before the repair left 1.4 million router violations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ac42a92
     - panel_route.rst
   * - R3
     - bse_panel
     - finish: slew and hold repair on the routed layout
     - -28.4
     - -0.03
     - SS +14.0, FF +9.3
     - 0
     - 0
     - 8213
     - 5ffa6bc
     - panel_route.rst
   * - R4
     - bse_panel
     - ECO: 11 cells swapped to SLVT
     - +29.4
     - 0
     - SS +14.0, FF +9.3
     - n/a
     - 0
     - 8213
     - 5ffa6bc
     - panel_route.rst
   * - S1
     - bse_panel
     - whole sign-off run on R4: FAIL (parasitics, slack, power, ir, constrained, record)
     - +29.4
     - 0
     - shift -49.3
     - n/a
     - 0
     - 8145
     - 5ffa6bc
     - panel_route.rst
   * - R5
     - bse_panel
     - ECO: port buffers renamed, scan-input hold chains, 6 router passes
     - +29.9
     - 0
     - SS +14.2, FF +9.2
     - n/a
     - 0
     - 8216
     - 139778d
     - panel_route.rst
   * - S2
     - bse_panel
     - whole sign-off run on R5 with --record: FAIL (slack, 8 scan-enable endpoints in shift mode); constrained open
     - +29.9
     - 0
     - shift -14.4
     - n/a
     - 0
     - 8148
     - 139778d
     - panel_route.rst
   * - S3
     - bse_panel
     - whole sign-off run on R5: OPEN, 26 checks pass, slack and constrained open as listed
     - +29.9
     - 0
     - shift -14.4
     - n/a
     - 0
     - 8148
     - 094d96c
     - panel_route.rst
   * - T3
     - bse_top
     - clock tree, partition branch balanced to the partition's insertion
     - +21.7
     - 0
     - SS +12.2, FF +5.6
     - n/a
     - n/a
     - 4914
     - 139778d
     - top_route.rst
   * - T4
     - bse_top
     - global route, two rounds of repair
     - +6.5
     - 0
     - +9.8
     - 0
     - n/a
     - n/a
     - 3c89b9f
     - top_route.rst
   * - T5
     - bse_top
     - detailed route from T4, stopped at 18,886 violations after one pass
     - n/a
     - n/a
     - n/a
     - 0
     - 18,886 after one pass
     - n/a
     - 3c89b9f
     - top_route.rst
   * - T6
     - bse_top
     - global route repaired, detailed route running (first pass as T5)
     - +2.8
     - 0
     - +10.0
     - 0
     - n/a
     - n/a
     - cc3fb56
     - top_route.rst
   * - T7
     - bse_top
     - detailed route of T6 with violations after each pass; stopped in pass 7
     - +2.8
     - 0
     - +10.0
     - 0
     - 310 after pass 6
     - n/a
     - 7004ffd
     - top_route.rst
   * - T8
     - bse_top
     - padded placement (2 sites), first router pass, stopped
     - +12.4
     - 0
     - +1.5
     - 0
     - 12,407 after pass 1
     - n/a
     - 7004ffd and scratch scripts
     - top_route.rst
   * - T9
     - bse_top
     - padding and density 0.40, stopped in global route
     - n/a
     - n/a
     - n/a
     - not settled
     - n/a
     - n/a
     - 7004ffd and scratch scripts
     - top_route.rst
   * - P6
     - bse_panel
     - placement, before the idle clock gating, idle ratio 0.171
     - +89.2
     - 0
     - 23.5
     - n/a
     - n/a
     - 7323
     - 9842dec
     - idle_gating.rst
   * - P7
     - bse_panel
     - placement, idle clock gating, idle ratio 0.122
     - +111.4
     - 0
     - 23.6
     - n/a
     - n/a
     - 7277
     - b4e69d2
     - idle_gating.rst
   * - E1
     - bse_panel
     - ECO stage with the scan-enable hold pass on a copy of R3, new constraints; sign-off slack and constrained pass
     - +29.9
     - 0
     - SS +14.2, FF +9.2
     - 0
     - 0
     - 8216
     - deb2bb9
     - panel_route.rst
   * - P8
     - bse_panel
     - frozen RTL from synthesis, clock tree C2; global route hold -12.2 ps after repair; detailed route at 8 threads killed by the kernel for memory in its third pass, with two top trials beside it (three routers, over 50 GB); rerun as P8c at 10 threads
     - +56.2
     - 0
     - SS +11.5, FF +5.2
     - n/a
     - n/a
     - 7917
     - 57873ac
     - panel_clock_tree.rst
   * - P8c
     - bse_panel
     - P8 rerun at 10 threads; router held one VDD short from its 17th pass, 53rd pass over an hour, stopped
     - +32.3
     - 0
     - -12.2 (global route)
     - 0
     - 1 (router)
     - n/a
     - 57ecaf8
     - panel_route.rst
   * - P8d
     - bse_panel
     - P8c with the router stopped after 24 passes (route stage: 1 violation, the same VDD short); finish stage's incremental route stopped on DRT-1231, its full reroute ended at 119 violations in 24 passes, 112 of them by the ingress entry registers; ECO: no SLVT swap, 5,162 supply via copies; GDS and views
     - +30.7
     - 0
     - SS +14.9, FF +1.5
     - 0
     - 119 (router)
     - 7988
     - 19b1250 to d9bd35e
     - panel_route.rst
   * - T10
     - bse_top
     - trial on R5's views and T7's placement: gated clock nets without the non-default rule, 3 threads; first router passes 12,057 and 2,461
     - +17.5
     - 0
     - +10.0
     - 0
     - see record
     - n/a
     - this commit's cts_top.tcl, scratch
     - top_route.rst
   * - S4
     - bse_top
     - whole sign-off run on T10 (trial, R5's views): SIGNOFF FAIL, 19 passed; structure and crossings since fixed; shift scan_en setup, slew, TT clock slew and M4.W.3 open; power and IR pending
     - +35.6 (ECO summary)
     - 0
     - SS +10.1, FF +7.6
     - 0
     - 5,177 (M4.W.3)
     - 5202
     - fc34e04, scratch
     - top_route.rst
   * - T11
     - bse_top
     - tree stage alone on T10's placement: 6 repeaters from the pclk port, 15 leaf buffers moved to their registers and 6 copies, 36 tie cells
     - +20.1
     - 0
     - SS +12.0, FF +7.0
     - n/a
     - n/a
     - 4920
     - 709d1b9, scratch
     - top_route.rst
   * - S5
     - bse_panel
     - whole sign-off run on P8d, recorded: SIGNOFF FAIL, 22 passed; routing (113 violations, 27 shorts), drc (16 markers) and lvs (14 shorts), all in the ingress square, listed in signoff/pending; slack and constrained failed only on their two pending rows, now removed
     - +30.7
     - 0
     - FF +1.5 (shift and func)
     - n/a
     - 113 (router), 16 (deck)
     - 7920
     - d9bd35e
     - panel_route.rst
   * - T12
     - bse_top
     - trial on P8d's route-stage views (scratch): router at 0 in its 8th pass; finish's incremental route stopped on DRT-1231, full route at 0 in 8 passes; ECO 23 SLVT swaps; GDS
     - +17.2 (ECO)
     - 0
     - SS +9.3, FF +5.7
     - 0
     - 0
     - 5167
     - 8f9d807, scratch
     - top_route.rst
   * - T13
     - bse_top
     - trial: tree and global route stages on T12's placement and views (scratch), router not run
     - +1.9 (global route)
     - 0
     - SS +10.1
     - n/a
     - n/a
     - n/a
     - 7549b10, scratch
     - top_route.rst
   * - P9
     - bse_panel
     - frozen RTL from the tree stage, hold repair with delay cells: route stage at 0 in 8 passes; finish's incremental route stopped on DRT-1231, full route at 0 in 8 passes; ECO one RVT hold swap; GDS and views
     - +21.5 (ECO)
     - 0
     - SS +13.5, FF +2.3
     - 0
     - 0
     - 8024
     - 202553e
     - panel_route.rst
   * - S7
     - bse_panel
     - whole sign-off run on P9's first ECO database, recorded, stopped after drc, ir and the function checks: routing, drc and lvs clean (their pending rows removed); electrical 2 pins at 162 ps, clocks 4 pins at 68.3 ps at TT
     - +21.5
     - 0
     - FF +2.3
     - n/a
     - 0
     - 8024
     - 202553e
     - panel_route.rst
   * - S8
     - bse_panel
     - whole sign-off run on P9 after the ECO's slew and clock swaps, recorded: SIGNOFF OPEN, 26 passed, open only clocks (4 pins at 67.3 ps at TT, listed)
     - +21.5
     - 0
     - FF +2.3 (shift and func)
     - n/a
     - 0 (router), 0 (deck)
     - 7956
     - 99c9939
     - panel_route.rst
   * - R1
     - bse_top
     - the top on P9's final views (main build): route stage at 0 in 8 passes (32 min), finish's incremental route at 0 in 7 passes (22 min), ECO with nothing to swap; GDS
     - +3.9 (ECO)
     - 0
     - SS +10.6, FF +9.6
     - 0
     - 0
     - 5310
     - bff376e
     - top_route.rst
   * - S10
     - bse_top
     - whole sign-off run on R1 with P9's views and GDS, recorded: SIGNOFF FAIL, 25 passed; electrical (6 gather leaf inputs at 210 ps) and levels (the partition's GDS streamed again after S8) fail; power and IR open on the locked limit
     - +3.9
     - 0
     - pass, both modes
     - n/a
     - 0 (router), 0 (deck)
     - 4990
     - 4f473fc
     - top_route.rst
   * - S11
     - bse_panel
     - whole sign-off run as S8 on the re-streamed GDS of the same database, recorded: SIGNOFF OPEN, 26 passed, open only clocks; the top's levels check alone then reads it as open
     - +21.5
     - 0
     - FF +2.3 (shift and func)
     - n/a
     - 0 (router), 0 (deck)
     - 7956
     - 1d73605 (database of 99c9939)
     - panel_route.rst
   * - P10
     - bse_panel
     - from the tree stage with the slow-leaf split: route stage at 0 in 8 passes; finish's incremental route stopped on DRT-1231, full route at 0 in 8 passes; ECO with nothing to swap; GDS and views
     - +19.5 (ECO)
     - 0
     - SS +14.5, FF +1.3
     - 0
     - 0
     - 8030
     - 1d73605
     - panel_route.rst
   * - S13
     - bse_panel
     - whole sign-off run on P10, recorded: 26 passed; clocks failed only on its pending row, which had nothing left under it
     - +19.1
     - 0
     - FF +1.3 (shift and func)
     - n/a
     - 0 (router), 0 (deck)
     - 7962
     - aaec002
     - panel_route.rst
   * - S14
     - bse_panel
     - whole sign-off run on P10 with the row removed, recorded: SIGNOFF PASS, 27 passed
     - +19.1
     - 0
     - FF +1.3 (shift and func)
     - n/a
     - 0 (router), 0 (deck)
     - 7962
     - 08bf583
     - panel_route.rst
   * - T14
     - bse_top
     - the top on P10's views with the tree balanced from the partition's own insertion delay (6 root delay buffers, 19 far-load repeaters); global route repaired twice; detailed routing stopped by hand to rebuild on more exact views
     - +7.2 (global route)
     - 0
     - SS +10.0
     - 0
     - n/a
     - n/a
     - 78ee32e
     - top_route.rst
   * - M1
     - both
     - ``make signoff`` from a clean checkout: the partition again to views (the same design as P10), the top to GDS with the tree of T14 (route 0 in 7 passes, finish's incremental route 0, ECO with nothing to swap)
     - top +21.0 (ECO)
     - 0
     - top SS +15.6, FF +8.3
     - 0
     - 0
     - top 5357
     - 78ee32e
     - make_signoff.rst
   * - M1/S
     - both
     - M1's sign-off runs, recorded: partition SIGNOFF PASS, 26 passed; top SIGNOFF FAIL, 25 passed, failed only on the electrical pending row that had nothing left under it (every slew item passes), power and IR open on the locked limit, levels pass
     - panel +19.1, top +28.3
     - 0
     - FF: panel +1.3, top +8.3
     - n/a
     - 0 (router), 0 (deck)
     - top 5037
     - 78ee32e
     - make_signoff.rst
   * - M1/S2
     - bse_top
     - the top's sign-off run again on M1's layout with the empty electrical row removed, recorded: SIGNOFF OPEN, 26 passed, open only power and IR on the locked limit
     - +28.3
     - 0
     - FF +8.3
     - n/a
     - 0 (router), 0 (deck)
     - 5037
     - 2ad7391 (layout of 78ee32e)
     - make_signoff.rst
   * - T15
     - bse_top
     - the top on the measured partition views with far-load repeaters for trunk registers: route stage at 0 in 8 passes; finish's incremental route stopped on DRT-1231, full route at 0 in 8 passes; ECO with nothing to swap; GDS; no sign-off run yet
     - +9.7 (ECO)
     - 0
     - SS +15.4, FF +8.8
     - 0
     - 0
     - 5325
     - 698e089
     - top_route.rst
   * - S15
     - bse_top
     - T15's top judged on power, ir, slack, clocks, electrical and goals after the locked limits changed (``--only``, -j 4): power and ir now run and pass (IR drop 1.07% against 2.0%), slack, clocks and electrical pass; goals fail only because ``--only`` left out the checks that give their figures
     - +3.7
     - 0
     - FF +8.8
     - n/a
     - n/a
     - n/a
     - 2184e35 (layout of 698e089)
     - top_idle_hold.rst
   * - T16
     - bse_top
     - tree stage on T15's placement with the scan chains walked by leaf buffer and the balancing delay behind the gates: 1,222 hold buffers inserted (M1: 3,653)
     - +19.9 before repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - uncommitted, then 1676f7e
     - top_idle_hold.rst
   * - T17
     - bse_top
     - tree stage of 1676f7e on T15's placement in a scratch folder (4 threads): the builder's 34 trunk delays out, 1,164 hold buffers (2.41% of cell area); idle power 2.32 of 2.86 mW with placement parasitics
     - +19.1
     - 0
     - SS +16.9, FF +7.5
     - n/a
     - n/a
     - 4843
     - 1676f7e
     - top_idle_hold.rst
   * - P11
     - bse_panel
     - P10's routed partition through the ECO stage of 1676f7e: 25,888 logic cells one threshold flavour slower; idle 1.7095 of 15.9905 mW (0.1069)
     - +15.4 (ECO)
     - 0
     - SS +14.3, FF +1.3
     - 0
     - 0
     - 8030
     - 1676f7e
     - top_idle_hold.rst
   * - T18
     - bse_top
     - the top on P11's views in the working build: stopped by the memory guard as its detailed route started beside M2's partition route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1676f7e
     - top_idle_hold.rst
   * - M2
     - both
     - ``make signoff`` from a clean checkout with the leakage swaps, the scan walk by leaf buffer and the delay behind the gates: the partition as P11 (SIGNOFF PASS, 28 passed), the top routed at 0 with 1,295 hold buffers (2.64%) and SIGNOFF FAIL, 28 passed, only on port skew at SS (61.0 ps against 50.85); own checks pass, the design's idle figure 0.1350
     - panel +15.4, top +7.2 (sign-off)
     - 0
     - FF: panel +1.3, top +10.0
     - 0
     - 0
     - panel 8030, top 4930
     - 1676f7e
     - make_signoff.rst, top_idle_hold.rst
   * - T19
     - bse_top
     - tree stage on M2's placement with every group balanced to the latest one (a scratch trial for review R46): 1,418 delay buffers, 4 root delays; stopped after the first reports, dropped
     - -55.3 before repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - b8e993a with one line changed
     - make_signoff.rst
   * - T20
     - bse_top
     - tree stage on M2's placement and views with clock gates hung on a near leaf (a scratch trial for review R46): 7 gates re-hung, the sel output stage's from a leaf 133.8 um away to one 3.8 um away; every top port register within -11 to +14 ps of the mean at SS on the placement estimate (M2's tree: +69 ps at the sel stage); 666 delay buffers in place of 558, as the ninth-decile target rose 8.6 ps
     - +8.7 after the stage's repair (M2's tree stage +14.9)
     - 0
     - FF -1.1 (M2's -6.0)
     - n/a
     - n/a
     - 4859
     - 183e596
     - make_signoff.rst
   * - M3
     - both
     - ``make signoff`` from a clean checkout with the gates hung on a near leaf: the partition as M2 (SIGNOFF PASS, 28 passed), the top routed at 0 after the finish stage's full route; the top's sign-off failed only on the port-skew row of signoff/pending, with port skew at 17.2 ps at SS; own checks pass, the design's idle figure 0.1349
     - panel +15.4, top +15.9 (sign-off)
     - 0
     - FF: panel +1.3, top +8.0
     - 0
     - 0
     - panel 8030, top 4636
     - 183e596
     - make_signoff.rst
   * - M3/S
     - bse_top
     - M3's top judged again in the same clone, with signoff/pending of 067bc33 (the port-skew row removed): SIGNOFF PASS, 29 passed
     - +15.9 (sign-off)
     - 0
     - FF +8.0
     - 0
     - 0
     - 4636
     - 183e596, signoff/pending of 067bc33
     - make_signoff.rst
   * - B6
     - bse_panel
     - B0 stage on M2's partition: 22 added, 361 resized, 49 moved before the route; three incremental route sessions stopped on DRT-1231 at new scan-enable pins; the full route stopped by the memory guard
     - 13.2 before the route
     - 0
     - FF +2.2 before the route
     - n/a
     - n/a
     - n/a
     - e15c6a9
     - b0_eco.rst
   * - B8
     - bse_panel
     - as B6 with pin access read again before the global route's end (review R47): the first route pass ran through without DRT-1231 (16,168 violations), stopped by the memory guard in the second
     - 13.2 before the route
     - 0
     - FF +2.2 before the route
     - n/a
     - n/a
     - n/a
     - 17aa80e
     - b0_eco.rst
   * - B7
     - bse_top
     - B0 stage on M2's top with M2's partition views: 1 added, 354 resized, 45 moved before the route; the first route pass ran through without DRT-1231; still routing at the end of the session
     - 15.3 before the route
     - 0
     - FF +5.0 before the route
     - n/a
     - n/a
     - n/a
     - 17aa80e
     - b0_eco.rst
   * - M4
     - both
     - ``make signoff`` (A0 and B0) from a clean checkout on a new machine: the partition as M3 (SIGNOFF PASS, 28 passed); the top as M3 (SIGNOFF PASS, 29 passed); the partition's B0 route stopped unfinished after 2 h 23 min (1,984 violations after three passes), so no B0 was built or judged; own checks pass, the design's idle figure 0.1349
     - panel +15.4, top +15.9 (sign-off)
     - 0
     - FF: panel +1.3, top +8.0 (sign-off)
     - 0
     - 0
     - panel 7962, top 4636 (sign-off)
     - 6e7bbf5
     - make_signoff.rst, b0_eco.rst
   * - B9
     - bse_panel
     - B0 stage on M4's partition, routed in full (1043d16): 22 added, 361 resized, 49 moved; route 54 min at ten threads, clean; three data nets over 110 ps at SS (115.3 ps)
     - +9.5 (sign-off, S16)
     - 0
     - FF +1.3 (sign-off, S16)
     - n/a
     - 0
     - 7968 (sign-off)
     - 1043d16
     - b0_eco.rst
   * - B10
     - bse_top
     - B0 stage on M4's top with B9's views: 2 added, 362 resized, 42 moved; route 42 min, clean; one scan-enable net over 110 ps at SS (113.6 ps)
     - +7.1 (sign-off, S17)
     - 0
     - FF +2.8 (sign-off, S17)
     - n/a
     - 0
     - 4639 (sign-off)
     - 1043d16
     - b0_eco.rst
   * - B11
     - bse_panel
     - B0 stage trial: sizes before flavours, 95 ps target; 23 added, 710 resized, 396 moved; one 55-load net over 110 ps at SS (122.7 ps)
     - +6.8 (stage)
     - 0
     - FF +1.8 (stage)
     - n/a
     - 0
     - n/a
     - 0c7340f and the stage's trial change
     - b0_eco.rst
   * - B13
     - bse_panel
     - B0 stage trial: as B11, and 82 nets of 32 loads or more split by the place of their loads; setup at SS fell to -2.4 ps before the route; a stop there missed and its route was stopped an hour in
     - -2.4 (stage, before the route)
     - n/a
     - FF +2.2 (stage, before the route)
     - n/a
     - n/a
     - n/a
     - 903b760
     - b0_eco.rst
   * - B14
     - bse_panel
     - B0 stage trial: as B13 with the most critical half of a split net left on its driver; 84 added, 650 resized, 355 moved; route 1 h 8 min at five threads, clean; one data net over 110 ps at SS (111.1 ps by the project's check)
     - +11.2 (stage)
     - 0
     - FF +1.1 (stage)
     - n/a
     - 0
     - n/a
     - 14c0600
     - b0_eco.rst
   * - M5
     - bse_panel
     - ``make signoff`` on the mended RTL (e890516), outline held at the goal's: synthesis to views, route clean, the finish stage's incremental route stopped on DRT-1231 after 30 min and the stage was restarted with a full route at once (41f5fed); own checks pass, idle figure 0.1083
     - +5.8 (sign-off, S21)
     - 0
     - FF +3.3 (sign-off, S21)
     - 0
     - 0
     - 8105 (sign-off)
     - 41f5fed
     - make_signoff.rst, own_checks.rst
   * - M5
     - bse_top
     - the same run's top on M5's partition views: routed clean (41 min); the finish stage was stopped by hand as it began, since it could not end within the session; no sign-off run
     - -11.9 (route stage, before the finish and ECO repairs)
     - -0.0119
     - FF +0.1 (route stage)
     - 0
     - 0
     - 4911 (route stage)
     - 41f5fed
     - make_signoff.rst
   * - S21
     - bse_panel
     - M5's sign-off run of the partition with ``--record``, four threads: SIGNOFF PASS, 28 passed
     - +5.8
     - 0
     - FF +3.3
     - n/a
     - 0
     - 8105
     - 41f5fed
     - make_signoff.rst
   * - B15
     - bse_panel
     - B0 stage trial with A0's clock wires held through the route, on a partition of the RTL before e890516; stopped by hand before its route: the global route's end had destroyed 95 clock nets' wires, and a split register net went onto the worst path
     - -8.1 (stage, before the route)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - f1a2f49
     - b0_eco.rst
   * - B16
     - bse_panel
     - as B15 with both fixed (7c11e35): 144 added, 597 resized, 288 moved, 899 clock nets held; route 40 min at six threads, one violation left; seven data nets over 110 ps at SS (130.7 ps) after the touch-up
     - +9.6 (stage)
     - 0
     - FF +1.6 (stage)
     - n/a
     - 1
     - n/a
     - 7c11e35
     - b0_eco.rst
   * - B17
     - bse_panel
     - B0 stage trial on M5's partition: B16's stage with the bands beside clock wires replaced by narrow spacing strips; 154 added, 542 resized, 271 moved; route 49 min at six threads, no violation against a strip, one short left on M2 between a resized buffer's output and a kept clock wire; seven data nets over 110 ps at SS (137.8 ps) after the touch-up; 942 of 942 clock wires kept, sign-off frozen passes, routing fails on the short
     - +3.0 (stage)
     - 0
     - FF +1.7 (stage)
     - n/a
     - 1
     - n/a
     - 074e71c with the strips of 1fa9d78
     - b0_eco.rst
   * - B18
     - bse_panel
     - B0 stage trial on M5's partition: as B17 with register nets buffered beside the register, a second repair on the global route's estimate, and no moving cell under a kept M2 clock wire; 166 added, 581 resized, 313 moved; on the estimate 0 data nets over 110 ps (108.9 ps); the route was killed by the out-of-memory killer after 49 min, at 28 violations and 29.4 GB, and wrote no database
     - +0.2 (stage, global route estimate)
     - n/a
     - FF +1.7 (stage, global route estimate)
     - n/a
     - killed at 28
     - n/a
     - 1fa9d78
     - b0_eco.rst
   * - M6
     - bse_panel
     - ``make signoff`` on the RTL of 475b250, outline from 53% (162.000 x 118.800 um): synthesis to views, route and finish clean; own checks pass
     - +15.3 (sign-off, S22)
     - 0
     - FF +9.0 (sign-off, S22)
     - 0
     - 0
     - 8156 (sign-off)
     - c9f1e3e
     - make_signoff.rst, own_checks.rst
   * - M6
     - bse_top
     - the same run's top on M6's partition views: routed clean (65 min, peak 36.3 GB), finish stage's repair and full route clean; the ECO stage was running when the session closed; no sign-off run
     - +15.3 (finish stage)
     - 0
     - FF +9.6 (finish stage)
     - 0
     - 0
     - 4955 (finish stage)
     - c9f1e3e
     - make_signoff.rst
   * - S22
     - bse_panel
     - M6's sign-off run of the partition with ``--record``, four threads: SIGNOFF PASS, 27 passed
     - +15.3
     - 0
     - FF +9.0
     - n/a
     - 0
     - 8156
     - c9f1e3e
     - make_signoff.rst
   * - M7
     - bse_panel
     - the design laid out again on a new machine from 6ab0ffc (A0 flow inputs of c9f1e3e): synthesis to views, route and finish clean; own checks pass
     - +17.3 (sign-off, S23)
     - 0
     - FF +7.8 (sign-off, S23)
     - 0
     - 0
     - 8157 (sign-off)
     - 6ab0ffc
     - make_signoff.rst, own_checks.rst
   * - S23
     - bse_panel
     - M7's sign-off run of the partition with ``--record``, four threads: SIGNOFF PASS, 27 passed
     - +17.3
     - 0
     - FF +7.8
     - n/a
     - 0
     - 8157
     - 6ab0ffc
     - make_signoff.rst
   * - M7
     - bse_top
     - the same run's top on M7's partition views: routed clean (55 min), finish stage's repair and full route clean (43 min), ECO; own checks pass (design idle figure 0.1333); A0 hand-off views built
     - +18.9 (ECO stage)
     - 0
     - FF +9.6 (ECO stage)
     - 0
     - 0
     - 4940 (ECO stage)
     - 6ab0ffc
     - make_signoff.rst, own_checks.rst, handoff.rst
   * - B19
     - bse_panel
     - B0 stage on M7's partition with slew splits after the hold steps and setup by faster flavours on the global route's estimate: 141 added, 611 resized, 316 moved; on the estimate setup +6.3 ps and two data nets over 110 ps (156.9 ps); not routed
     - +6.3 (stage, global route estimate)
     - n/a
     - FF +2.0 (stage, global route estimate)
     - n/a
     - not routed
     - n/a
     - c23906f
     - b0_eco.rst
   * - B20
     - bse_panel
     - as B19 with the global-route slew repair repeated up to three rounds: 147 added, 623 resized, 327 moved; routed clean with 882 clock nets held (57 min at four threads, peak 17.3 GB); after the touch-up two data nets over 110 ps (113.3 ps); not judged by sign-off
     - +10.9 (stage, extracted)
     - 0
     - FF +1.7 with 10 ps uncertainty (stage, extracted)
     - 0
     - 0
     - n/a
     - c23906f
     - b0_eco.rst
   * - S24
     - bse_top
     - M7's sign-off run of the top with ``--record``, six threads: SIGNOFF PASS, 29 passed
     - +14.2
     - 0
     - FF +9.6
     - n/a
     - 0
     - 4620
     - 6ab0ffc
     - make_signoff.rst
   * - S25
     - bse_panel
     - sign-off run of B20's B0 database, four threads: SIGNOFF FAIL, 29 passed, failed only the comparison with the B0 rows of runs/signoff.csv (an earlier layout's); not recorded, B21 replaced B20
     - +7.0
     - 0
     - FF +1.7 with 10 ps uncertainty
     - n/a
     - 0
     - 8184
     - 7b7b2c7
     - make_signoff.rst
   * - B21
     - bse_panel
     - final slew ECO stage on B20's database: two data nets over 108 ps split by a buffer each, only the 4 changed nets routed (48,431 held), 8 min; data-net slew 106.7 ps, none over 110 ps; own checks pass
     - +10.9 (stage, extracted)
     - 0
     - FF +1.9 with 10 ps uncertainty (stage, extracted)
     - 0
     - 0
     - 8184 (sign-off, S26)
     - 8df2996
     - b0_eco.rst, own_checks.rst
   * - S26
     - bse_panel
     - sign-off run of B21's B0 database with ``--record``, three threads: SIGNOFF PASS, 29 passed
     - +7.4
     - 0
     - FF +1.9 with 10 ps uncertainty
     - n/a
     - 0
     - 8184
     - 8df2996
     - make_signoff.rst
   * - B22
     - bse_top
     - B0 stage on M7's top and B21's views: 127 added, 646 resized, 355 moved; routed clean with 1,802 clock nets held (36 min of detailed route at eight threads, peak 17.8 GB); touch-up and final slew ECO (two nets split); data-net slew 107.6 ps; own checks pass (design idle 0.1305); B0 hand-off views built
     - +29.7 (stage, extracted)
     - 0
     - FF +2.1 with 10 ps uncertainty (stage, extracted)
     - 0
     - 0
     - 4968 (stage)
     - 8df2996
     - b0_eco.rst, own_checks.rst, handoff.rst
   * - S27
     - bse_top
     - sign-off run of B22's top with ``--record``, eight threads: SIGNOFF FAIL, 29 passed, failed ``levels`` (S26 had read the partition's GDS outside the project, so its report named none; the top then counted no partition power)
     - +23.0
     - 0
     - FF +2.1 with 10 ps uncertainty
     - n/a
     - 0
     - 4648
     - 8df2996
     - make_signoff.rst
   * - S28
     - bse_panel
     - S26 again with B21's files at the level's own paths, ``--record``, eight threads: SIGNOFF PASS, 29 passed
     - +7.4
     - 0
     - FF +1.9 with 10 ps uncertainty
     - n/a
     - 0
     - 8184
     - c90bd39
     - make_signoff.rst
   * - S29
     - bse_top
     - S27 again on the partition's S28, ``--record``, fourteen threads: SIGNOFF PASS, 30 passed (IR drop 1.009%, 164.74 mW with the partitions' power)
     - +23.0
     - 0
     - FF +2.1 with 10 ps uncertainty
     - n/a
     - 0
     - 4648
     - c90bd39
     - make_signoff.rst

Function runs
-------------

Sign-off's function checks (``signoff run --only ...``) on the RTL and the bench;
H6 is the bench built by hand with Verilator, one run at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Checks
     - Result
     - Figures
     - Commit
   * - F1
     - bse_top
     - lock, design, bench
     - pass, 12 runs
     - ingress 26,208 cycles, select latency 122 cycles, estimate gap 0
     - 0a01099
   * - F2
     - bse_top
     - coverage, mutants
     - pass
     - lines 100%, branches 100%, mutants 26 of 30 and 16 of 20 caught
     - 0a01099
   * - F3
     - bse_panel
     - coverage, mutants
     - pass
     - lines 100%, branches 100%, mutants 28 of 30 and 18 of 20 caught
     - 0a01099
   * - F4
     - bse_panel
     - lock, design, bench
     - pass (F3's bench failed only on the instance name, fixed in 851216f)
     - as F1
     - 851216f
   * - F5
     - bse_panel
     - lock, design, bench, coverage, mutants
     - pass, 12 runs
     - lines 100%, branches 100%, mutants 28 of 30 and 18 of 20 caught
     - b4e69d2
   * - F6
     - bse_top
     - lock, design, bench, coverage, mutants
     - pass, 12 runs
     - lines 100%, branches 100%, mutants 27 of 30 and 16 of 20 caught
     - b4e69d2
   * - H3
     - bse_top
     - lock, design, bench, coverage, mutants
     - pass, 12 runs
     - lines 99.87%, branches 99.71%, mutants 28 of 30 and 15 of 20 caught
     - 880b42e
   * - H3
     - bse_panel
     - lock, design, bench, coverage, mutants
     - pass, 12 runs
     - lines 100%, branches 100%, mutants 29 of 30 and 18 of 20 caught
     - 880b42e
   * - H4
     - bse_panel
     - lock, design, bench, mutants
     - pass, 12 runs
     - mutants 29 of 30 and 19 of 20 caught
     - d16d512
   * - H5
     - bse_top
     - lock, design, bench, coverage, mutants (CI)
     - pass, 12 runs
     - lines 99.87%, branches 99.72%, mutants 28 of 30 and 15 of 20 caught
     - bd62cd8
   * - H5
     - bse_panel
     - lock, design, bench, coverage, mutants (CI)
     - pass, 12 runs
     - lines 100%, branches 100%, mutants 29 of 30 and 19 of 20 caught
     - bd62cd8
   * - H6
     - bse_top
     - bench ``+test=framing``, on the RTL and with the framing fault of
       doc/verification.rst ("A fault outside the draw")
     - RTL passes; the fault fails in all four panels and in each one alone,
       and passes framing as it stood at 07cb1d5
     - 48,618 cycles on the RTL; first miss at sel beat 504 of slot 5 symbol 11
     - 38799da
   * - H7
     - bse_top
     - lock, design, bench, coverage, mutants (CI)
     - pass, 12 runs
     - lines 99.87%, branches 99.72%, mutants 28 of 30 and 15 of 20 caught
     - 38799da
   * - H7
     - bse_panel
     - lock, design, bench, coverage, mutants (CI)
     - pass, 12 runs
     - lines 100%, branches 100%, mutants 29 of 30 and 19 of 20 caught
     - 38799da
