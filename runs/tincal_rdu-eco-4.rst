tincal_rdu-eco-4
================

Picture: runs/tincal_rdu-eco-4.png (make top-image on 6_final.odb).

ECO stage on the routed database of run tincal_rdu-route-14 (its
5_route.odb, unchanged), 8 threads, then the flow's final report and GDS
(make top-finish). The func and shift sessions ran at commit 3736040, the
routed step at a0c6f70, the guard session at f0bf77b (the sessions of the
routed step and the guard read only the files that the sessions before
them wrote, and make top-eco-stage at f0bf77b runs the same steps in that
order). Sign-off runs tincal_rdu-signoff-14 (guard session without its
last two steps) and tincal_rdu-signoff-15 (the whole stage) read it.

Causes read on run tincal_rdu-signoff-13 (database of run tincal_rdu-eco-3)
-------------------------------------------------------------------------

- Setup -6.9 ps at SS, ``ing_data[98]`` to ``u_ingress/capture_data[98]``:
  the shift session had made input291 (BUFx2_R) an HB2xp67 (152.7 ps at
  SS) for a shift-mode hold path. The shift session times the shift mode
  alone. A list of the cells on functional paths under 50 ps, written by
  the func session and barred in the shift session (commit 3736040), did
  not catch it: before the swap that path had more than 50 ps.
- Flat timing -18.6 ps at SS on five ingress inputs: the same swaps, and
  flat timing's budget reference, which lies later than the top's (458.1
  ps against 446.4 ps in the sign-off's view at SS; the flow's ECO
  sessions choose 420.8 ps, mean 418.8 ps, in their two-corner view).
- The two slew pins that no driver cures (wire14598/A 0.358 ns,
  ``row_t0[88]`` D 0.352 ns): the global route's guides put both nets on
  122 um of M3 and up to 54 um of M2 through the channel between the
  partitions, which has no placement row.

Fixes
-----

- Routed step (commit a0c6f70): the nets named in TOP_ECO_M7_NETS
  (net14581, net9486) get new guides, M6 in the driver's row and M7 over
  the partition in the load's column, and are routed again with the rest.
- Guard session (commits e95bca5 and f0bf77b), in the func mode on the
  routed step's own extraction: takes back the shift swaps on functional
  paths under 50 ps at SS (input291), swaps to SL the drivers of nets over
  the slew limit on the new wires (1) and the cells of input paths under
  50 ps (391), each round taking back a swap that puts a fast hold path
  under 2 ps.

Tool lines
----------

::

  [route] ECO route: 44 cells to change, 1 nets named, 2 to M7
  [route] ECO route: net14581 guided on M6 in its driver's row and M7 in its load's column, 123.12 um
  [route] ECO route: net9486 guided on M6 in its driver's row and M7 in its load's column, 142.5 um
  [route] wires of 1036 nets taken off; [INFO DRT-0199] Number of violations = 1462 (iteration 0), 13, 0 (40 min 26 s, peak 25,805 MB)
  [guard] slow setup WNS -10.7 before (input291), 5.0 after the take-back; fast hold WNS 2.0
  [guard] ECO: 1 drivers of nets over the slew limit swapped to SL, 0 taken back for hold
  [guard] ECO flat round 1: 391 cells of input paths swapped to SL, 0 taken back for hold, WNS 7.2 ps at slow, hold WNS 2.0 ps at fast

Before and after (sign-off runs)
--------------------------------

=====================================  =====================  =====================  =====================
Figure                                 signoff-13 (eco-3)     signoff-14             signoff-15 (eco-4)
=====================================  =====================  =====================  =====================
setup func SS                          -6.9 ps                +7.2 ps                +7.2 ps
hold func / shift FF                   pass                   +4.0 / +4.0 ps         +4.0 / +4.0 ps
slew pins over 0.32 ns at SS           2                      1 (0.323 ns)           0 (worst 0.317 ns)
routing, drc, lvs                      pass                   pass                   pass
checks passed                          25                     27                     28
flat timing func SS                    -18.6 ps (5)           -1.6 ps (2)            +7.2 ps (hold +1.4 ps)
=====================================  =====================  =====================  =====================

signoff-14's slack check and signoff-15's electrical check failed only on
their pending items: nothing failed under those rows, which are removed.
With the pending list cleared of them (and of the flat timing and record
rows), run tincal_rdu-signoff-16 at commit a08bc22 ran with
``--record``: **SIGNOFF PASS tincal_rdu: 29 passed**; its 16 figures are in
runs/signoff.csv.

Project checks on this database (commit f0bf77b): make flat-timing passes
(func SS setup +7.2 ps, func FF hold +4.1 ps, shift SS hold +1.4 ps, shift
FF hold +4.1 ps); make scan-shift-top passes (17 of 17 chains); make
vt-share passes (top 17.2%, block 19.4%); make top-check-padding and
top-check-tracks pass. make clock-insertion fails: insertion 503.5 ps,
skew 113.7 ps against 100 ps. make top-check-trunk fails: 11 segments
below M6.
