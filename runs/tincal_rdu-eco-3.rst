tincal_rdu-eco-3
================

Picture: runs/tincal_rdu-eco-3.png (make top-image on 6_final.odb).

ECO stage (make top-eco-stage) on the routed database of run
tincal_rdu-route-14 (its 5_route.odb, unchanged), at commit bf7a469, 8
threads, then the flow's final report and GDS (make top-finish). Sign-off
run tincal_rdu-signoff-13 read the result.

Causes read on route-14 and its sign-off run tincal_rdu-signoff-12
------------------------------------------------------------------

- The threshold-swap sessions looked cells up by the timer's names. The
  database keeps the brackets of a flattened hierarchy's names escaped
  (``u_result.g_partition\[2\].u_round/...``), so no cell inside such a
  hierarchy was ever found: the rounding units, the queue's header groups,
  and the drivers of nets whose loads sit there (the 22 slew pins of
  signoff-12 were all loads of this kind or ingress gates). A probe in the
  sign-off's own timing view gave ``findInst`` NULL for the timer's name and
  the instance for the escaped name.
- func FF hold -0.341 ps (read_op[0] to a header register's SI): the func
  session repaired setup only; hold was repaired in the shift session, in
  the shift mode. The func session now runs the same hold rounds.
- shift FF hold -2.197 ps (scan_in[4] to partition 1's scan_in[0]): the
  only cell, input319 (BUFx2_R), has no slower twin whose pins fit its
  routed contacts.
- Slew: the 22 pins over 0.32 ns at SS were loads of two-pin nets of 120 to
  146 um, routed on M3 or M5 through the channels between the partitions
  (layers read from the routed wires and from the global route's guides,
  which already chose M3 and M5). A larger SL driver was tried in the timer
  for each: BUFx3 to BUFx4 or BUFx5 brings most under 0.31 ns; two nets
  (wire14599 to wire14598, 122 um of M3 and 53 um of M2; wire9504 to
  ``row_t0[88]``) stay at 0.352 and 0.359 ns even with BUFx24: their wire
  resistance sets the slew, and no placement row lies in the channel
  between the partitions for a repeater.
- M2 corner spacing between a clock net with a non-default rule and
  ``u_result.g_partition[3].u_round/_0455_``: present in 5_route.odb
  already (the router's checker on a 21 um box around it gives the same
  markers in 5_route.odb and 6_final.odb), so not made by the ECO.

Fix (commit bf7a469)
--------------------

The func and shift sessions find cells by escaped names, the func session
repairs hold, and both hand what a twin swap cannot do to a new routed
step (flow/tincal_rdu/eco_route.tcl): it swaps the listed cells (larger
drivers, a delay cell), lets the legalizer move only them, routes their
nets, the nets whose guides lie within 0.5 um of them, and the named net
``_0455_`` again, and puts the fillers back.

Tool lines
----------

::

  [func]  slow setup WNS -55.1 -> 5.0; fast hold WNS -3.6 -> -1.3
  [func]  ECO: swaps by reason: clock 1 slew 26 setup 188 hold 12; 225 cells changed, 2 barred
  [func]  ECO: 44 changes for the routed step written to 6_0_eco_func.resize
  [shift] fast hold WNS -7.8 before; 19 cells slowed; input319 BUFx2_R to HB1xp67_R for hold at u_partition_1/scan_in[0], -7.8 ps to 11.3 ps
  [route] ECO route: 45 cells to change, 1 nets named; input291 left (swapped by the shift session)
  [route] 44 cells placed, max displacement 2.4 um; wires of 1036 nets taken off
  [route] [INFO DRT-0199] Number of violations = 0 (after the 3rd iteration; 37 min 37 s, peak 26,277 MB)

Before and after (sign-off runs)
--------------------------------

=====================================  =====================  =====================
Figure                                 signoff-12 (route-14)  signoff-13 (eco-3)
=====================================  =====================  =====================
setup func SS                          pass                   -6.9 ps (1 endpoint)
hold func FF                           -0.341 ps              pass
hold shift FF                          -2.197 ps (2)          pass
slew pins over 0.32 ns at SS           22                     2
routing (router's checker afresh)      1 corner spacing       pass
drc (kit's deck)                       1 (M2.S.6)             pass
checks passed                          24                     25
=====================================  =====================  =====================

The new setup miss is ``ing_data[98]`` to ``u_ingress/capture_data[98]``:
the shift session made input291 an HB2xp67 for a shift hold path, which
adds 152.7 ps at SS; the shift session times the shift mode alone.
Flat timing (make flat-timing on this database) reads the same path at
-18.6 ps (func SS, 5 endpoints, -24.8 ps in all, every one an ingress
input whose cells the shift session slowed); hold passes in both modes at
both corners. Clock insertion 503.5 ps, skew 113.7 ps (make
clock-insertion). Trunk segments below M6: 11 (make top-check-trunk).
Reserved-track shapes 0, 0 pin-dense cells without a free site each side,
SLVT share 16.3% of the top's cells and 19.2% of the block's (limit 25%),
fill 23.7% of the north strip and 43.3% of the west column (make
top-check-tracks, top-check-padding, vt-share, utilization).

Next: run tincal_rdu-eco-4 adds a guard session that takes such shift
swaps back.
