Runs
====

Timing is at SS with the functional constraints, in ps. Placement figures
use estimated wires and ideal clocks. Records of the runs are in this
folder under the run's name.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - first-synthesis
     - both
     - 3844a50
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 166,288 cells in the block
   * - rdu_partition-place-1
     - rdu_partition
     - 3f5d55c
     - detailed placement
     - +34.9
     - 0
     - +37.3
     - 0 (trial global route)
     - not run
     - 4,441 um2 of cells, 113.4 um square, 52.0%
   * - tincal_rdu-place-1
     - tincal_rdu
     - c6d5aff
     - detailed placement
     - +33.3
     - 0
     - -5.2
     - not run
     - not run
     - 256.9 x 308.3 um, strip 49.2%, column 55.5%
   * - tincal_rdu-place-2
     - tincal_rdu
     - 11c6dda
     - detailed placement, with scan
     - -100.3
     - -17,083
     - -2.5
     - not run
     - not run
     - strip 51.3%, column 63.4%, SLVT 19.9%
   * - tincal_rdu-place-3
     - tincal_rdu
     - 7ab84fc
     - detailed placement, with scan
     - -12.9
     - -24.9
     - +1.4
     - not run
     - not run
     - strip 50.9%, column 64.0%, SLVT 21.1%
   * - rdu_partition-route-1
     - rdu_partition
     - 164f4f6
     - GDS and views
     - +2.3
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 4,566 um2 of cells, 55% of the core
   * - rdu_partition-signoff-1
     - rdu_partition
     - 164f4f6
     - sign-off run, SIGNOFF FAIL
     - +2.25
     - 0
     - +7.36
     - 0
     - 0 (deck)
     - gatesim, rtl, electrical and record fail
   * - rdu_partition-route-2
     - rdu_partition
     - bb3d5f9
     - GDS and views
     - -12.5
     - -150.2
     - +7.4 (FF)
     - 0
     - 0
     - 4,572 um2 of cells, 113.4 um square, SLVT 20.3%
   * - rdu_partition-signoff-2
     - rdu_partition
     - bb3d5f9
     - sign-off run, SIGNOFF FAIL
     - -11.0
     - -126.1
     - +5.8
     - 0
     - 0 (deck)
     - slack and electrical fail on the shift enable tree
   * - rdu_partition-eco-1
     - rdu_partition
     - ef1c7d3
     - ECO, stopped (DRT-1231)
     - -9.8 before
     - -106.9 before
     - +4.8
     - n/a
     - n/a
     - result not used
   * - rdu_partition-signoff-2 (second run)
     - rdu_partition
     - 2326064
     - sign-off run, SIGNOFF OPEN
     - -11.0
     - -126.1
     - +5.8
     - 0
     - 0 (deck)
     - 25 checks pass; slack, electrical and record open
   * - tincal_rdu-route-1
     - tincal_rdu
     - 5560a74
     - clock tree; global route with overflow; detailed route not ended
     - -13.3 (after the tree)
     - -19.4
     - +8.8 (FF)
     - 61,456
     - 382,156 at 90% of the first pass
     - 274.536 x 329.400 um, region 33.2%, SLVT 18.0%
   * - rdu_partition-route-3
     - rdu_partition
     - 653e9c8
     - GDS and views
     - +8.1
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 4,590 um2 of cells, 54.7% of the core with macros
   * - rdu_partition-signoff-3
     - rdu_partition
     - 73e85de
     - sign-off run, SIGNOFF PASS
     - +8.1
     - 0
     - +5.6
     - 0
     - 0 (deck)
     - 27 checks pass, recorded in runs/signoff.csv
   * - tincal_rdu-route-2
     - tincal_rdu
     - d25630b
     - GDS, detailed route bounded to two passes
     - -219.0
     - -51,451.3
     - -36.1 (SS), -29.8 (FF)
     - 4,332
     - 3,833 (router)
     - 274.536 x 329.400 um, core 72.1% with macros, SLVT 17.9%
   * - tincal_rdu-signoff-1
     - tincal_rdu
     - c0527ac
     - sign-off run, SIGNOFF FAIL
     - -219.0
     - 913 endpoints
     - -64.9 (shift)
     - 4,332
     - 232 (deck, 185 windows)
     - 19 checks pass; 11 fail, listed in signoff/pending
   * - rdu_partition-route-4
     - rdu_partition
     - 36b6ce8
     - GDS and views, clock trunks routed alone
     - +15.4
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 4,590 um2 of cells, trunk segments below M5: 0
   * - rdu_partition-signoff-4
     - rdu_partition
     - 36b6ce8
     - sign-off run, SIGNOFF PASS
     - +15.4
     - 0
     - +5.7
     - 0
     - 0 (deck)
     - 29 checks pass, recorded in runs/signoff.csv
   * - tincal_rdu-route-3
     - tincal_rdu
     - 07f7128
     - clock tree; global route stopped on overflow (GRT-0116)
     - +0.6 (after the tree's repair)
     - n/a
     - +10.8 (SS), +9.8 (FF)
     - 254 (147 with five iterations)
     - not run
     - capture stage, rounding regions at half fill, 252 hold buffers
   * - rdu_partition-route-5
     - rdu_partition
     - 7223dbb
     - GDS and views, in make-signoff-1 from an empty build folder
     - +15.4
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - reproduces run rdu_partition-route-4: 4,589.9 um2 of cells, 255,390 um of wire
   * - rdu_partition-signoff-5
     - rdu_partition
     - 7223dbb
     - sign-off run in make-signoff-1, SIGNOFF PASS
     - +15.4
     - 0
     - +5.7
     - 0
     - 0 (deck)
     - 29 checks pass; trunk, padding and scan shift checks pass
   * - tincal_rdu-route-4
     - tincal_rdu
     - 7223dbb
     - in make-signoff-1: clock tree; global route stopped on overflow (GRT-0116)
     - n/a
     - n/a
     - n/a
     - 254
     - not run
     - the same figure as run tincal_rdu-route-3 on the same inputs
   * - tincal_rdu-trial-1
     - tincal_rdu
     - 7223dbb
     - GDS, trial: global route with the congestion allowed, no repair on its wires
     - -107.3
     - -2,861.0
     - -7.7 (SS), -21.0 (FF)
     - 147 (allowed)
     - 3 (router shorts)
     - 185,178 cells over both levels, SLVT 16.0% at the top, reserved-track shapes 0
   * - tincal_rdu-signoff-2
     - tincal_rdu
     - 7223dbb
     - sign-off run of the trial layout, SIGNOFF FAIL
     - -107.3
     - 90 endpoints
     - -21.0 (FF)
     - 147 (allowed)
     - 25 (deck, 185 windows)
     - 19 checks pass; equiv, rtl and structure fail only on stale pending rows
   * - tincal_rdu-signoff-3
     - tincal_rdu
     - 7223dbb
     - sign-off run of the trial layout with the pending list up to date, SIGNOFF OPEN (not signed off)
     - -107.3
     - 90 endpoints
     - -21.0 (FF)
     - 147 (allowed)
     - 25 (deck, 185 windows)
     - 22 checks pass; open: routing, ir, drc, lvs, slack, clocks, electrical, record
   * - tincal_rdu-route-5
     - tincal_rdu
     - 7223dbb
     - global-route trials: M6 straps at minimum width, macro row raised
     - n/a
     - n/a
     - n/a
     - 135, 74 (trials)
     - not run
     - trial grids without M5 to M6 vias; none kept
   * - tincal_rdu-route-6
     - tincal_rdu
     - 5ca8190
     - clock tree; global route stopped on overflow (GRT-0116)
     - n/a
     - n/a
     - n/a
     - 40
     - not run
     - west column 33.534 x 237.060 um, channels 11.880 / 10.260 um
   * - tincal_rdu-route-7
     - tincal_rdu
     - 5ca8190
     - rebuild of route-6 and six global-route trials on its tree
     - -4.4 (tree)
     - -7.5 (tree)
     - +9.6 (FF, tree)
     - 40; trials 49 to 231
     - not run
     - 1,041 cells in the channel between the upper partitions
   * - tincal_rdu-route-8
     - tincal_rdu
     - 765cbf7
     - GDS: no rows in the channel between the upper partitions
     - -14.2
     - -53.5
     - -1.3 (FF)
     - 0
     - 0 (router)
     - 164,572 cells at the top, 185,871 over both levels, SLVT 15.8% at the top
   * - tincal_rdu-signoff-4
     - tincal_rdu
     - 765cbf7
     - sign-off run of run tincal_rdu-route-8, SIGNOFF FAIL
     - -14.2
     - 6 endpoints
     - -1.3 (FF); removal -15.5 (FF, shift)
     - 0
     - pass (deck, 185 windows)
     - 22 checks pass; routing, ir, drc and lvs fail only on pending rows that name no miss
   * - tincal_rdu-signoff-5
     - tincal_rdu
     - 377ffc7
     - sign-off run of run tincal_rdu-route-8 with the pending list up to date, SIGNOFF OPEN (not signed off)
     - -14.2
     - 6 endpoints
     - -1.3 (FF); removal -15.5 (FF, shift)
     - 0
     - pass (deck, 185 windows)
     - 26 checks pass; open: slack, clocks, electrical, record
   * - tincal_rdu-route-9
     - tincal_rdu
     - 31cb73f
     - global route stopped: a row band over partition 1 overflowed
     - -4.5 (tree)
     - -6.9 (tree)
     - +9.7 (FF, tree)
     - trial 1,417
     - not run
     - 373 gated trees
   * - tincal_rdu-route-10
     - tincal_rdu
     - 1d9bbd1
     - global route stopped: the same row band overflowed with the slew margin of 20 at placement
     - -7.3 (tree)
     - -11.6 (tree)
     - +9.6 (FF, tree)
     - trial 1,375
     - not run
     - 373 gated trees; the tree's hold repair reported 5,561 buffers
   * - tincal_rdu-eco-1
     - tincal_rdu
     - 1d9bbd1 (variant D)
     - ECO trials on route-8's routed database; the full reroute of variant D routed to 1 violation
     - -47.0 (extracted, after the ECO)
     - -2,078.9
     - -20.2 (SS), -17.7 (FF)
     - 0
     - 1 (router)
     - 74 resized, 96 hold buffers; worse than route-8, not used
   * - tincal_rdu-route-11
     - tincal_rdu
     - cd041e5
     - GDS: route-8's tree with the test_mode, slew and reset-release fixes
     - -23.5
     - -127.9
     - +1.0 (FF)
     - 0
     - 0 (router)
     - 165,459 cells at the top, 186,688 over both levels, SLVT 15.4% at the top
   * - tincal_rdu-signoff-6
     - tincal_rdu
     - 91a5267
     - sign-off run of run tincal_rdu-route-11
     - -23.5
     - 12 endpoints
     - functional passes; shift -2.0 (FF); removal passes
     - 0
     - pass (deck, 185 windows)
     - SIGNOFF FAIL: 26 pass; failed: slack (stale removal row); open: clocks, electrical, record
   * - tincal_rdu-signoff-7
     - tincal_rdu
     - d94d0a8
     - the slack check alone on route-11 with the pending list up to date
     - -23.5
     - 12 endpoints
     - shift -2.0 (FF)
     - n/a
     - not run
     - SIGNOFF PARTIAL: slack open, no stale row
   * - tincal_rdu-signoff-8
     - tincal_rdu
     - 338f8d9
     - the whole sign-off run on route-11 with the pending list up to date
     - -23.5
     - 12 endpoints
     - shift -2.0 (FF)
     - 0
     - pass (deck)
     - SIGNOFF OPEN: 26 pass; open: slack, clocks, electrical, record
   * - tincal_rdu-eco-2
     - tincal_rdu
     - e6661bf
     - threshold-swap ECO on route-11's routed database, no new wires
     - +6.3 (stage), +1.8 (flow report)
     - 0
     - +1.0 (FF); shift +6.1 (FF)
     - n/a
     - n/a
     - 92 cells swapped in func, 1 in shift
   * - tincal_rdu-signoff-9
     - tincal_rdu
     - e6661bf
     - the whole sign-off run on route-11 with the ECO of run tincal_rdu-eco-2
     - +3.3
     - 0
     - +0.99
     - 0
     - pass (deck)
     - SIGNOFF OPEN: 27 pass; open: clocks, electrical, record
   * - rdu_partition-route-6
     - rdu_partition
     - e6661bf
     - GDS and views in make-signoff-2 (release run), fresh clone on a new machine
     - +15.4
     - 0
     - +5.7
     - 0
     - 0 (router)
     - the figures of rdu_partition-route-5 to the last digit
   * - rdu_partition-signoff-6
     - rdu_partition
     - e6661bf
     - sign-off run in make-signoff-2, SIGNOFF PASS
     - +15.4
     - 0
     - +5.7
     - 0
     - 0 (deck)
     - 29 checks pass; trunk, padding and scan shift checks pass
   * - tincal_rdu-route-12
     - tincal_rdu
     - e6661bf
     - GDS with the threshold-swap ECO in make-signoff-2 (release run), its detailed route carried on in the same build folder after a stop
     - +3.3
     - 0
     - +1.0 (FF)
     - 0
     - 0 (router)
     - the figures of route-11 with eco-2: 92 swaps, the same router passes; 1,256 buffers in 850 nets at the global route's repair
   * - tincal_rdu-signoff-10
     - tincal_rdu
     - e6661bf
     - sign-off run in make-signoff-2, SIGNOFF OPEN
     - +3.3
     - 0
     - +1.0 (FF)
     - 0
     - 0 (deck)
     - 27 pass; open: clocks (128.7 ps), electrical (57 pins), record; the figures of signoff-9
   * - tincal_rdu-trial-2
     - tincal_rdu
     - e6661bf flow, with the gate cloning of the commit that records it
     - global route, trial: clock gates cloned at 25 um of spread, from route-12's placement (variant B: uncloned gates moved to their registers)
     - -0.7
     - -1.0
     - +12.6 (SS), +1.9 (FF)
     - 0
     - not run
     - 962 clock gate copies, 84 hold buffers at the tree step (244 in route-12, 3,752 in variant A); clock pins over 66 ps at SS in the global-route estimate 8 (942 in route-12, 64 in variant A)
   * - tincal_rdu-trial-3
     - tincal_rdu
     - e6661bf flow, with the window option of commit c1ce72d
     - trunk pass alone, trial: pin windows of 0.3 and 0.5 um on route-12's trunk input
     - n/a
     - n/a
     - n/a
     - n/a
     - 37 after five passes at 0.3 um (stopped, not converging); 0 at 0.5 um
     - 23 segments below M6 at 0.5 um, 24 with the flow's 0.8 um windows
   * - tincal_rdu-trial-4
     - tincal_rdu
     - 676e6f0 flow, with the trim option of commit a699841
     - clock tree step, trial: the earliest and latest registers brought towards the mean (``TOP_CLOCK_TRIM="40 50"``)
     - -0.4
     - -0.4
     - +17.3 (SS), -15.3 (FF)
     - n/a
     - not run
     - the top's registers 392.9 to 519.0 ps (387.3 to 506.3 without): the latest came later; option off
   * - tincal_rdu-route-13
     - tincal_rdu
     - a699841 flow, with its three clock options on
     - GDS with the threshold-swap ECO, working build folder
     - +5.1 (flow's session)
     - 0
     - -31.1 (FF, flow's session)
     - 0
     - 2 (router, at partition 0's edge)
     - 962 clock gate copies; 1,286 buffers in 864 nets at the global route's repair; trunk segments below M6 8
   * - tincal_rdu-signoff-11
     - tincal_rdu
     - a699841
     - sign-off run on route-13, SIGNOFF FAIL
     - -1.7
     - -1.7
     - -2.1 (shift FF)
     - 0
     - 0 (deck)
     - 15 pass; clock slew 48.9 ps (passes), 24 slew pins; three gate copies unclocked, one open net; insertion 501.7 ps, skew 116.1 ps over both levels; flat -14.1 ps
   * - tincal_rdu-route-14
     - tincal_rdu
     - e4f5a55
     - top from the tree step, clock options on by default, budget reference chosen on each stage's wires
     - +5.0 (ECO session)
     - +5.0
     - -7.8 (shift FF, ECO session)
     - 0
     - 0 (router)
     - detailed route converged to 0 violations; trunk segments below M6 10 in the trunk pass
   * - tincal_rdu-signoff-12
     - tincal_rdu
     - e4f5a55
     - sign-off run on route-14, SIGNOFF FAIL
     - pass
     - pass
     - -2.2 (shift FF); -0.3 (func FF)
     - 1 (M2 corner spacing)
     - 1 (M2.S.6)
     - 24 pass; clocks pass in every item; equiv, rtl, gatesim, lvs, power, ir pass; 22 slew pins at SS
   * - tincal_rdu-eco-3
     - tincal_rdu
     - bf7a469
     - ECO stage on route-14's routed database with the new routed step (larger drivers, a delay cell, the corner-spacing net routed again)
     - +5.0 (ECO session)
     - +5.0
     - -1.3 (func FF, ECO session)
     - 0
     - 0 (router)
     - 44 cells changed with a new route of 1036 nets, detailed route 0 violations; flat func SS -18.6 ps, clock skew 113.7 ps, trunk segments below M6 11
   * - tincal_rdu-signoff-13
     - tincal_rdu
     - bf7a469
     - sign-off run on eco-3, SIGNOFF FAIL
     - -6.9
     - -6.9
     - pass
     - 0
     - 0 (deck)
     - 25 pass; routing and drc pass (their pending rows removed); setup miss from a shift hold swap on ing_data[98]; 2 slew pins at SS
   * - tincal_rdu-signoff-14
     - tincal_rdu
     - a0c6f70
     - sign-off run on route-14 with the ECO's routed step (M7 nets) and the guard's take-back, SIGNOFF FAIL
     - +7.2
     - 0
     - +4.0 (func and shift FF)
     - 0
     - 0 (deck)
     - 27 pass; slack failed only on its pending row; slew 1 pin (0.323 ns, a net routed again)
   * - tincal_rdu-eco-4
     - tincal_rdu
     - f0bf77b
     - ECO stage on route-14: routed step with two nets on M7, guard session (shift take-back, slew drivers, input paths to SL)
     - +7.2 (ECO session)
     - 0
     - +2.0 (func FF, ECO session)
     - 0
     - 0 (router)
     - flat timing passes (+7.2 ps); clock skew 113.7 ps; trunk segments below M6 11; scan shift 17 of 17
   * - tincal_rdu-signoff-15
     - tincal_rdu
     - f0bf77b
     - sign-off run on eco-4, SIGNOFF FAIL
     - +7.2
     - 0
     - +4.0 (func and shift FF)
     - 0
     - 0 (deck)
     - 28 pass; electrical failed only on its pending row (0 slew pins)
   * - tincal_rdu-signoff-16
     - tincal_rdu
     - a08bc22
     - sign-off run on eco-4 with --record, SIGNOFF PASS
     - +7.2
     - 0
     - +4.0 (func and shift FF)
     - 0
     - 0 (deck)
     - 29 pass; figures recorded in runs/signoff.csv
   * - tincal_rdu-eco-5
     - tincal_rdu
     - 16d2e5b
     - guard session with the clock balance (partition pin chains to SL, 17 early FIFO entry gates to R) and the new scan session (11 clock cells to SL for shift-enable hold) on the database of eco-4
     - +7.2 (flat)
     - 0
     - +3.8 (func FF, flat)
     - 0
     - 0 (no wire changed)
     - make clock-insertion passes (skew 89.4 ps, insertion 486.1 ps; 113.7 ps before); flat timing passes in both modes (shift SS hold +8.3 ps); trunk segments below M6 11
   * - tincal_rdu-signoff-17
     - tincal_rdu
     - 16d2e5b
     - sign-off run on eco-5's guard session alone (before the scan session), SIGNOFF PASS
     - +7.2
     - 0
     - +3.8 (func and shift FF)
     - 0
     - 0 (deck)
     - 30 pass; flat timing on that database read shift SS hold -6.9 ps (scan enable), which the scan session then mended
   * - tincal_rdu-signoff-18
     - tincal_rdu
     - 16d2e5b
     - sign-off run on eco-5, SIGNOFF PASS
     - +7.2
     - 0
     - +3.8 (func and shift FF)
     - 0
     - 0 (deck)
     - 30 pass; clock skew in the top's view 82.0 ps, port skew 41.5 ps
   * - tincal_rdu-signoff-19
     - tincal_rdu
     - 16d2e5b
     - sign-off run on eco-5 with --record, SIGNOFF PASS
     - +7.2
     - 0
     - +3.8 (func and shift FF)
     - 0
     - 0 (deck)
     - 29 pass (record n/a while recording); runs/signoff.csv updated (hold 0.003794 ns, power 351.005 mW)
   * - make-signoff-3
     - both
     - 8d81939, then 16d2e5b from the top's global route
     - make signoff from an empty build folder in a fresh clone: both levels to GDS, both sign-off runs SIGNOFF PASS, every project check
     - +7.2 (top), +15.4 (partition)
     - 0
     - +3.8 (top FF), +5.7 (partition FF)
     - 0
     - 0 (deck)
     - 16 of 17 steps pass; top trunk 11 segments below M6; flat timing and clock insertion (89.4 ps) pass; databases equal route-14 and eco-5
   * - status-eco-rtl-1
     - top
     - 311f178
     - RTL and synthesis of the status acknowledge ECO; the gate swap alone on the rebuilt placed and routed-globally databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fab_reset_status fails on the frozen RTL (139 errors) and passes on the patched copy; bench, coverage and mutants pass; layout step not run
   * - make-signoff-4
     - both
     - 1b24ec7
     - make signoff from an empty build folder on a new machine, stopped in the top's timing ECO stage
     - +15.4 (partition)
     - 0
     - +5.7 (partition FF)
     - 0
     - 0 (partition deck); top detailed route 0
     - partition SIGNOFF PASS as signoff-6; top 5_route.odb equals route-14's; final database not reached
   * - tincal_rdu-status-eco-1
     - tincal_rdu
     - c3b249d, then 511afa0
     - status acknowledge ECO on the frozen top's final database: gate swap, four nets routed again, final report and GDS
     - +7.2
     - 0
     - +3.8 (func FF)
     - 0
     - 0 (router)
     - 185,536 cells; first attempt rerouted 8 clock nets (trunk 20 segments below M6); second with every clock wire fixed: trunk 11, flat timing and clock insertion (89.4 ps) pass, as on eco-5
   * - tincal_rdu-signoff-20
     - tincal_rdu
     - 511afa0
     - sign-off run of the ECO's database with --record, cut off in drc by a machine shutdown, no verdict
     - +7.2
     - 0
     - +3.8 (func and shift FF)
     - 0
     - not reached
     - 27 groups pass up to mutants; runs/signoff.csv rows of tincal_rdu_eco written
   * - make-signoff-5
     - both
     - 12719bf
     - the steps of make signoff on a new machine with an empty build folder; the top's detailed route killed for memory in its third pass
     - +15.4 (partition)
     - 0
     - +5.7 (partition FF)
     - 0
     - 0 (partition deck); top 2,012 after the second pass
     - partition SIGNOFF PASS as signoff-6; top netlist, trunk pass (10) and first two route passes as route-14's; no final database
   * - make-signoff-6
     - tincal_rdu
     - 95f1586
     - the steps of make signoff resumed from make-signoff-5's global route: the top to its final database, the status acknowledge ECO and its sign-off run
     - +7.2
     - 0
     - +3.8 (func and shift FF)
     - 0
     - 0 (router, top and ECO)
     - 5_route.odb, 6_0_eco_route.odb and 6_1_fill.odb equal route-14's and eco-5's; status ECO 14 then 0 router violations, 2548 clock nets unchanged
   * - tincal_rdu-signoff-21
     - tincal_rdu
     - 95f1586
     - sign-off run of the status acknowledge ECO's final database (make-signoff-6): SIGNOFF PASS, 31 passed
     - +7.2
     - 0
     - +3.8 (func and shift FF)
     - 0
     - 0 (deck, 185 of 924 windows)
     - 351.0 mW; every figure as tincal_rdu-signoff-20's
   * - make-handoff-1
     - both
     - ff7a24e, 8433700
     - hand-off views of the databases of rdu_partition-signoff-6 and tincal_rdu-signoff-21, read back: top func TT setup 1.1 ps and partition func FF setup 1.3 ps off (1 ps tolerance); every other item passes
     - +7.2 (read back)
     - n/a
     - +10.8 (read back)
     - n/a
     - n/a
     - 0 of 2,751 abstract M7 shapes on the 1,073 reserved tracks
