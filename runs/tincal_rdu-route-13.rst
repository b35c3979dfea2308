tincal_rdu-route-13: the top routed with cloned clock gates and the input registers at the mean
==============================================================================================

Three changes to the top's clock tree step (``flow/tincal_rdu/clock.tcl``
and ``timing.tcl``), each for a miss of run tincal_rdu-route-12:

- Clock slew (128.7 ps at TT against 60 ps, 776 pins): every clock gate
  whose registers spread over 25 um is cloned, one copy for each group of
  nearby registers, and a gate far from its registers moves to them
  (``TOP_GATE_CLONE_SPAN = 25``, now on; its global-route trial was run
  tincal_rdu-trial-2).
- Flat timing (-11.1 ps, the input budgets of ``ing_data``): the input
  registers of the ingress and result ports, clock gates left out, are
  delayed to the top's mean clock arrival less 10 ps
  (``TOP_INPUT_REGISTER_MARGIN = 10``), so that they no longer sit 80 ps
  before the mean over both levels that flat timing counts from.
- The core reset synchronizer's two registers, in the north strip, hung on
  a buffer of the west column's tree 115 um away (124.8 ps of slew at SS on
  placement wires). Registers of an ungated leaf over 60 ps move to the
  nearest leaf net within 30 um whose arrival lies within 20 ps before the
  mean (``TOP_LEAF_SLEW_TARGET = 60``); here both moved to a strip leaf 6.7
  um away.

Run: in the working build folder with the flow of commit a699841 (the
three options on), eight threads, from
an empty folder: the partition by ``make partition-finish`` and ``make
partition-views`` (its sign-off run and checks repeat run
rdu_partition-signoff-6 to the last digit: SIGNOFF PASS, 29 checks, setup
+15.4 ps, hold +5.7 ps, static drop 0.931%; trunk, padding and scan shift
pass), then the top by ``make top-cts``, ``make top-do-5_1_grt`` and
``make top-finish``, its sign-off run ``make top-signoff`` and the block's
checks, the same make targets that ``scripts/signoff.sh`` runs. The tree
step ran three times: the first two were stopped after their figures
showed two faults of the new procedures (the result port's gates delayed
with the input registers; the reset synchronizer's registers on a buffer
of their own at 503 ps), fixed in commit a699841. The third is the one
below; the steps before it were not changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - This run (route-13)
     - Run tincal_rdu-route-12
   * - Clock gates
     - 466 gates cloned into 962 copies, 113 gates moved; 1,581 gates
       drive their registers directly (1,458 ICGx2, 92 ICGx3, 31 ICGx4)
     - 619 gates drive their registers directly, sized up to ICGx5
   * - Input registers delayed
     - 217 of 271 on 39 leaf nets, 39 buffers; earliest 410.3 to 424.9 ps
       against a mean of 433.2 ps
     - none (the ingress capture registers at 373.1 ps)
   * - Top's registers at SS after the tree step (placement wires)
     - 388.2 to 469.3 ps, mean 434.5 ps
     - 216.4 to 535.5 ps in the trial-2 probe
   * - Slack after the tree step's repair, SS setup / SS hold / FF hold
     - +0.4 / +16.4 / +1.7 ps, 5 hold buffers
     - -7.3 / +10.6 / +9.6 ps, 244 hold buffers
   * - Global route
     - 0 overflow, usage 20.20%; repair at the slew margin of 40: 1,286
       buffers in 864 nets, 355 cells resized (35 min for the step)
     - 0 overflow, usage 19.75%; 1,256 buffers in 850 nets, 320 resized
   * - Slack at the end of the global route step, SS setup / SS hold /
       FF hold
     - +0.8 / -0.3 / -8.6 ps (FF hold TNS -24.6 ps)
     - -2.1 / +10.1 / +1.6 ps
   * - Trunk pass
     - 27 minutes; 8 segments below M6 beyond pin access
     - 49 minutes (on the slower machine); 24 segments
   * - Detailed route
     - 19,722, 2,201, 1,208, 79, 27, 11, 10, 5, then 4 to 2 through the
       router's last passes: **2 violations left** at its pass limit, both
       on partition 0's west edge (x = 35.1 um: an M6 short of net14331
       with the partition's obstruction, an M2 spacing of net8441); 1 h 40
       min, 25.3 GB peak
     - 18,913, 2,013, 985, 62, 6, ..., 0
   * - Threshold-swap ECO, functional session
     - before: setup -51.2 ps, hold -39.9 ps SS and -31.1 ps FF (the
       ingress capture registers' inputs); 1 clock buffer, 10 slew drivers
       and 58 setup cells to SL: setup +5.1 ps; hold unchanged, since the
       swaps do not repair it
     - 92 swaps; setup +3.3 ps
   * - Shift session
     - 24 cells slowed, shift FF hold -14.5 to -5.0 ps
     - 1 cell, +6.1 ps

Sign-off run tincal_rdu-signoff-11 (``make top-signoff`` on this
database, pending list of commit a699841) ends **SIGNOFF FAIL**: 15
passed; failed gatesim, equiv, rtl, structure, crossings, routing, power,
ir, lvs, parasitics, slack, clocks, constrained; open electrical and
record. Power and static drop were not measured, since the workload that
gives their activity fails on this netlist. DRC passes. With the block's
checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13, signoff-11
     - route-12, signoff-10 (release run make-signoff-2)
   * - Top clock slew (clocks)
     - 48.9 ps at TT, within 60 ps: the clocks check's only failing item
       is the pending row ``tincal_rdu:clocks:*``, which now names nothing
       that fails; port skew 39.6 ps (43.9 ps in signoff-10)
     - 128.7 ps at TT on 776 pins
   * - Top slew (electrical), pins over 0.32 ns at SS / TT / FF
     - 24 / 4 / 2, worst 0.383 ns (a lower partition's row into a rounding
       unit's capture register)
     - 57 / 41 / 42, worst 0.367 ns
   * - Top slack
     - setup -1.7 ps (func SS, ``ing_data[235]`` into its capture
       register); hold -2.1 ps (shift FF, ``scan_in[4]`` into partition
       1's ``scan_in[0]``, over the open net below); func FF hold passes
     - +3.3 ps / +1.0 ps
   * - Structure, crossings, constrained, equiv, rtl, gatesim, scan shift
     - **fail**: three gate copies with no clock (``g_group[21].g_entry[4]``
       copy 2, ``g_group[28].g_entry[8]`` copy 2, ``g_group[30].g_entry[9]``
       copy 1), so six header registers are unclocked: 8 of the
       gate-level runs give wrong results, scan chains 2 and 9 shift X
     - pass
   * - Routing, LVS, parasitics
     - **fail**: net318 (``input319``, from ``scan_in[4]``) does not reach
       partition 1's ``scan_in[0]`` (M1 minimum area at its end), and the
       M2 spacing at partition 0's edge
     - pass
   * - ``core_clk`` insertion, skew over both levels (``make
       clock-insertion``)
     - 501.7 ps, **116.1 ps**; the top's registers 385.6 to 481.5 ps (95.9
       ps), the partitions' 409.4 to 501.7 ps (partition 0 earliest,
       partitions 2 and 3 14 to 19 ps later); earliest a result FIFO entry,
       latest a partition's register file
     - 555.6 ps, 153.4 ps
   * - Flat timing (``make flat-timing``)
     - **fails**: func SS setup -14.1 ps on 10 endpoints (TNS -54.4 ps),
       all ``ing_data`` and ``ing_index`` budgets into the ingress capture
       registers; func FF hold +3.6 ps; shift SS hold -1.6 ps, shift FF
       hold -9.3 ps; and one loaded driver without parasitics (net318)
     - -11.1 ps on 6 endpoints; shift passes
   * - Trunk segments below M6 (``make top-check-trunk``)
     - **8**
     - 24
   * - Padding, reserved tracks, Vt share, utilization, four-state
     - pass (strip 23.7%, column 43.3% of the free area)
     - pass

What it shows:

- Cloning the gates closes the clock slew limit on routed wires, and with
  it the electrical misses fall from 57 to 24 pins at SS. The clock's
  insertion over both levels falls by 54 ps and its skew by 37 ps, and the
  trunk pass leaves 8 segments below M6 instead of 24.
- The tree builder left one of two clock sinks at the same point without
  its clock: cloning had put the three copies on the exact point of
  another gate's copy. The flow now places each copy on a point that no
  other clock sink holds (``place_clock_gate``). A tree step with the fix
  and the three options, from the same placement, eight threads, in a
  build folder of its own, left 0 of 12,190 clocked cells without a clock
  net (read from its ``4_cts.odb``); slack after its repair: setup -4.3 ps,
  hold +16.4 ps SS and +1.7 ps FF. It was not routed.
- Delaying the input registers did not close flat timing: the budgets
  into the ingress capture registers still miss, by 14.1 ps at most, now
  with a mean over both levels close to the top's, so the input paths
  themselves are long (the hold buffers that the later clock draws); and
  before the threshold-swap ECO the same inputs missed hold by 31.1 ps at
  FF in the flow's own session.
- The detailed route did not converge: 2 violations at partition 0's west
  edge, and one net left open to partition 1's scan input. Route-12, on
  the same partition abstract, ended at 0.

So the three options stay off by default and the flow remains the
release's. A full run with the options and the placement fix, and a cause
for the open net and the edge violations, come next.
