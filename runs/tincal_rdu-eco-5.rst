tincal_rdu-eco-5
================

ECO stage's last two sessions on the database of run tincal_rdu-eco-4
(route-14's 5_route.odb with the func, shift and routed-step sessions of
that run, unchanged): the guard session with the new clock balance, then
the new scan session, then the flow's final report and GDS (make
top-finish). The sessions ran at 6 threads (static timing only, whose
result does not depend on the count) on the code of commit 16d2e5b
(comments edited before the commit). Every change is a threshold twin, so
no cell moved and no wire changed: the layout picture
(runs/tincal_rdu-eco-5.png, make top-image on 6_final.odb, also the
picture of make-signoff-3's identical database) is the same file as
eco-4's. Sign-off run tincal_rdu-signoff-17 read the database
after the guard session alone (scan session not yet written),
tincal_rdu-signoff-18 the whole stage.

Causes read on the database of run tincal_rdu-eco-4
--------------------------------------------------

make clock-insertion read a skew of 113.7 ps (limit 100 ps) at SS over
every register and macro of both levels:

- The latest sinks were inside partitions 1 to 3 (503.5 ps, a register
  file's write clock in partition 3): their clock pins arrived 16.9, 16.7
  and 17.7 ps after partition 0's in the sign-off's view at SS (pin
  arrivals 203.5, 203.3, 204.3 against 186.6 ps). The tree step balanced
  the four pins on placement estimates; partition 0's drive wire to its
  mid-strip repeater is shorter (46.3 ps across it against 58 to 70 ps for
  the others).
- The earliest sinks were result FIFO registers behind cloned entry gates
  (partition 3 entry 15: 389.8 ps; partition 1 entries from 395.6 ps),
  each gate driving 2 to 16 registers; the top's other registers start at
  420.7 ps.
- A probe of the sign-off's view with the partitions' chains at SL and
  five of those gates at R (timer only) moved the pins 26 ps earlier and
  left setup and hold unchanged.

Fixes (flow/tincal_rdu/eco_vt.tcl, clock_balance and scan_enable_hold)
----------------------------------------------------------------------

- Guard session: each partition pin more than 3 ps after the earliest
  gets its own single-fanout chain swapped to SL from the pin backwards
  until it is within 3 ps (partition 1: 3 of 5 buffers, 217.4 to 201.1
  ps; partition 2: 2 of 4, 217.2 to 201.5 ps; partition 3: 2 of 3, 217.7
  to 198.7 ps; partition 0 at 199.6 ps; the session's view, slow corner).
  Then each clock cell whose top registers arrive earlier than the latest
  top register less 78 ps (452.7 ps, floor 374.7 ps in the session's
  view) goes one flavour slower, taken back if a path of its registers
  falls under the hold floor or setup margin: 17 entry gates of the result
  FIFOs of partitions 1 and 3, L to R, none taken back (hold of their
  registers at least 3.8 ps at FF).
- With the partitions earlier, make flat-timing read shift hold -6.9 ps at
  SS on 18 SE pins of partition 2's result FIFO (scan_en through its port
  buffer input307, already R): the flat check drives scan_en from the mean
  register of both levels, which came about 8 ps earlier with the
  partitions. New scan session (shift mode, scan_en free as the flat check
  frees it, on the guard's extraction): the entry gates of the registers
  under 5 ps of shift-enable hold go to SL (8), then the leaf buffers that
  drive them (3), each round taken back if shift hold gets worse and under
  the floor (none). The session's own view reads those paths 6 ps more
  optimistic at SS than the flat check (-0.8 against -6.9 ps before), so
  6 paths stay under its 5 ps margin in its view, while the flat check
  passes with +8.3 ps. Its fast-corner hold of -1.5 ps (ing_data[98] into
  capture_data[98]) was there before the session: it comes from the
  session's budget reference (two corners), which the sign-off, with one
  corner a run, does not share (+3.8 ps there).

Tool lines
----------

::

  [guard] ECO clock: u_partition_1 core_clk from 217.4 to 201.1 ps at slow (earliest pin 199.6 ps), 3 of 5 chain buffers to SL
  [guard] ECO clock: u_partition_2 core_clk from 217.2 to 201.5 ps at slow (earliest pin 199.6 ps), 2 of 4 chain buffers to SL
  [guard] ECO clock: u_partition_3 core_clk from 217.7 to 198.7 ps at slow (earliest pin 199.6 ps), 2 of 3 chain buffers to SL
  [guard] ECO clock: latest top register 452.7 ps at slow, floor 374.7 ps
  [guard] ECO clock: 17 clock cells of early registers slowed, 0 taken back
  [scan]  ECO scan: 18 registers with shift-enable hold under 5.0 ps (depth 0)
  [scan]  ECO scan: 8 clock cells to SL at depth 0, 0 taken back; shift hold WNS 2.2 ps at slow, -1.5 ps at fast
  [scan]  ECO scan: 3 clock cells to SL at depth 1, 0 taken back; shift hold WNS 8.1 ps at slow, -1.5 ps at fast
  [clock-insertion] Insertion delay 486.1 ps (at most 595), skew 89.4 ps (at most 100)

Before and after
----------------

=====================================  =====================  =====================  =====================
Figure                                 eco-4                  guard with balance     eco-5 (with scan)
=====================================  =====================  =====================  =====================
core_clk skew, both levels (flat SS)   113.7 ps               89.4 ps                89.4 ps
core_clk insertion (flat SS)           503.5 ps               486.1 ps               486.1 ps
earliest / latest sink                 389.8 / 503.5 ps       396.7 / 486.1 ps       396.7 / 486.1 ps
flat func SS setup / FF hold           +7.2 / +4.1 ps         +7.2 / +3.8 ps         +7.2 / +3.8 ps
flat shift SS / FF hold                +1.4 / +4.1 ps         **-6.9** / +2.6 ps     +8.3 / +2.6 ps
sign-off setup func SS                 +7.2 ps                +7.2 ps                +7.2 ps
sign-off hold (func / shift FF)        +4.0 ps                +3.8 ps                +3.8 ps
sign-off clock skew (top view)         88.3 ps                82.0 ps                82.0 ps
sign-off port skew                     33.9 ps                33.8 ps                41.5 ps
sign-off verdict                       PASS (29)              PASS (30)              PASS (30)
=====================================  =====================  =====================  =====================

The middle column is the database after the guard session (sign-off run
tincal_rdu-signoff-17; make flat-timing and make clock-insertion on it).
The eco-4 column is runs tincal_rdu-signoff-15 and -16 and the checks on
that database. The sign-off's count of checks rose from 29 to 30 with the
goals check of the outline. Run tincal_rdu-signoff-19 repeated
signoff-18 with ``--record`` (SIGNOFF PASS, 29 checks, record not
applicable while recording) and updated runs/signoff.csv.

Project checks on the eco-5 database (commit 16d2e5b): make flat-timing
passes (func SS setup +7.2 ps, func FF hold +3.8 ps, shift SS hold +8.3
ps, shift FF hold +2.6 ps), make clock-insertion passes (skew 89.4 ps,
insertion 486.1 ps), make vt-share passes (top 17.2%, partition 20.2%,
block 19.4%), make scan-shift-top passes (all chains), make
top-check-padding, make top-check-tracks and make utilization pass (strip
23.7%, column 43.3%, a report only); make top-check-trunk still fails with
11 segments below M6 (no wire changed).

The port skew of the sign-off rose from 33.8 to 41.5 ps (limit 47.15 ps)
with the scan session's faster leaf buffers; the sign-off's own clock
skew in the top's view fell from 88.3 to 82.0 ps.
