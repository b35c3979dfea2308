tincal_rdu-trial-4: bringing the clock's earliest and latest registers towards the mean
=========================================================================================

Over both levels the ``core_clk`` skew limit is 100 ps (``make
clock-insertion``); run tincal_rdu-route-12 read 153.4 ps. With the gates
cloned, the top's registers at SS on placement wires spread from 387.3 ps
(result FIFO entries) to 506.3 ps (the result port's registers below their
output and skid gates), around a mean of 434.7 ps, while the partitions'
registers lie near 432 to 447 ps. The attempt (``trim_clock_tails`` in
``flow/tincal_rdu/clocks.tcl``, option ``TOP_CLOCK_TRIM``, off by
default): a leaf whose registers arrive earlier than the mean less 40 ps
gets a delay buffer for them, and a clock gate, or without a gate the leaf
buffer, whose registers arrive later than the mean plus 50 ps takes its
clock from an earlier net of the ungated tree, by the excess, in two rounds.

Run: the tree step (``make top-do-cts TOP_CLOCK_TRIM="40 50"``, eight
threads) in a build folder of its own, from the placed database of the
first tree step of run tincal_rdu-route-13 (commit 676e6f0's flow with the
option added). Figures are the tree step's own, at SS on placement wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree step without the option
     - With ``TOP_CLOCK_TRIM="40 50"``
   * - Early leaves delayed, late heads fed earlier
     - none
     - 11 leaves; 8 heads (the result port's output and skid gates and
       three of their copies, the reset synchronizer's leaf buffer)
   * - Top's registers, earliest to latest
     - 387.3 to 506.3 ps
     - 392.9 to 519.0 ps
   * - Slack after the repair, SS setup / SS hold / FF hold
     - +0.1 / +17.7 / +1.9 ps
     - -0.4 / +17.3 / -15.3 ps

What it shows: the early side moved as meant, by 5.6 ps, but the late side
moved the wrong way, by 12.7 ps, and fast-corner hold failed after the
repair. The result port's gates were fed at about the mean already (421.6
to 461.6 ps at their clock pins) and reach their registers 50 ps after
their clock pins; the earlier tree nets lie far from them, so the new wire
cost more than the earlier source gained.

What it found: reading those gates' sources showed the cause of the late
side. The input registers' delay of the same flow (``delay_input_registers``)
took every endpoint of the ingress and result inputs, and so also the
result port's output and skid gates, whose enable ``res_ready`` reaches:
they hung on the delay buffers meant for the input registers. The flow now
leaves clock gates out of that set (the commit after 676e6f0), and the
result port's registers came back to at most 469.3 ps. The option stays off.
