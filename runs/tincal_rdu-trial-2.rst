tincal_rdu-trial-2: clock gates cloned by spread, judged at global route
=========================================================================

The top's clock slew misses its limit (128.7 ps at TT against 60 ps on 776
of 10,609 clock pins, run tincal_rdu-signoff-9) because the header array's
clock gates drive their registers directly, and the registers of one gate
lie up to 145 um apart. Sizing the gates (route-11) cannot help where the
wire's own resistance sets the slew, and a tree below each wide gate
(route-9, route-10) added a buffer level under the gates, about 5,300 hold
buffers and global-route overflow. This trial takes a third way: each gate
whose registers spread over more than ``TOP_GATE_CLONE_SPAN`` um (width
plus height) is cloned before the tree is built, one copy for each group of
nearby registers (``clone_spread_gates`` in ``flow/tincal_rdu/clocks.tcl``,
called by ``flow/tincal_rdu/clock.tcl``). The groups come from halving the
widest group along its longer side until each spans at most the limit.
Every copy shares its gate's clock, enable and test-enable nets, and sits
in its group's middle, so every register keeps its gate's enable and
stays one gate below the gate's clock pin.

Variant A cloned the gates only. Its global route left 53 gates whose
register clocks still spread over more than 30 um: their registers lay
within 25 um of each other, but the placer had put the gate itself away
from them (the entry gate of group 15, entry 14, at y = 88.8 um, its
registers at y = 27.8 to 42.9 um), and that distance is part of their
clock wire.
Variant B (the committed procedure) also moves a gate that is not cloned
to its registers' middle when it lies more than half the limit away from
it.

Run: ``make top-do-cts top-do-grt`` with ``TOP_GATE_CLONE_SPAN=25`` and six
threads, once for each variant, in a build folder of its own, from the placed database of the
release run make-signoff-2 (run tincal_rdu-route-12's ``3_place.odb``, flow
inputs of commit e6661bf). The reference is route-12's own clock tree and
global route from the same placed database. Both clock-slew figures below
come from one script on both global-route databases: every register clock
pin's slew with parasitics estimated from the global route, at SS (the
limit is 60 ps at TT; route-11, whose global route route-12 repeats, read
128.7 ps at TT when routed, where this estimate reads 142.2 ps at SS on
route-12, so about 66 ps at SS here stands for the limit).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12 (no cloning)
     - A: cloned at 25 um
     - B: as A, and gates moved to their registers
   * - Gates cloned, copies
     - none
     - 466 gates, 962 copies
     - the same, and 113 uncloned gates moved
   * - Gates driving their registers directly (sized for 60 ps)
     - 619 (152 ICGx2, 187 x3, 112 x4, 168 x5)
     - 1,581 (1,385 ICGx2, 144 x3, 44 x4, 8 x5)
     - 1,581 (1,458 ICGx2, 92 x3, 31 x4)
   * - Register clock arrival at SS after the tree (placement wires)
     - 216.4 to 535.5 ps, spread 319.1 ps
     - 215.6 to 475.3 ps, spread 259.6 ps
     - 215.6 to 469.3 ps, spread 253.7 ps
   * - Hold buffers of the tree step's repair
     - 244
     - 3,752
     - 84
   * - Slack after the tree step's repair, SS setup / SS hold / FF hold
     - -7.3 / +10.6 / +9.6 ps
     - -0.0 / +19.2 / +10.0 ps
     - +0.2 / +22.0 / +10.0 ps
   * - Global route
     - 0 overflow, usage 19.75%
     - 0 overflow, usage 20.13%
     - 0 overflow, usage 20.19%
   * - Repair on global-route wires
     - 1,256 buffers in 850 nets
     - 1,285 buffers in 865 nets
     - 1,304 buffers in 884 nets
   * - Slack after it, SS setup / SS hold / FF hold
     - -2.1 / +10.1 / +1.6 ps
     - -0.6 / +15.4 / +4.0 ps
     - -0.7 / +12.6 / +1.9 ps
   * - Clock pins over 66 ps at SS (over 70, over 80)
     - 942 (790, 616)
     - 64 (23, 10)
     - 8 (2, 0)
   * - Worst clock pin at SS
     - 142.2 ps (a group gate's registers, 131 um spread)
     - 103.8 ps (the core reset synchronizer, unchanged), then 87.9 ps
       (an entry gate's registers, 68 um spread)
     - 75.4 ps (the core reset synchronizer), then 66.9 ps (a result
       FIFO entry's registers)

What it shows: variant B takes the clock pins over the estimate that
stands for the limit from 942 to 8 (variant A: 64), and shortens the
latest arrivals by 66 ps (the select gate's 256 ``row_selected`` registers,
which hung on a tree below the one gate, are now driven by 28 copies of
it),
with zero overflow and global-route slack no worse than route-12's in
setup, SS hold or FF hold. Variant A drew 3,508 more hold
buffers at the tree step, whose endpoints in the repair's log are mostly
scan inputs and the buffer macros' write data; variant B drew 160 fewer
than route-12. Its cost is 962 clock gate copies.

What it leaves: the core reset synchronizer's two registers hang on a tree
buffer that clocks them over a long wire (75.4 ps at SS in variant B,
103.8 ps in route-12 and variant A). The trial was not routed in detail: a top's detailed route takes
about three hours on this machine and up to 25 GB, and could not run beside
the release run. So ``TOP_GATE_CLONE_SPAN`` stays 0 (off) in the flow, and
the routed figures of this attempt are not known.
