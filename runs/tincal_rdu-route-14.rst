tincal_rdu-route-14
===================

Picture: runs/tincal_rdu-route-14.png (make top-image on 6_final.odb).

Top built from the tree step to GDS at commit e4f5a55 with the three clock
options on by default (gate cloning at 25 um, input registers at the top's
mean less 10 ps, the long ungated leaf's registers moved), 8 threads, on
the partition views of run rdu_partition-signoff-6.

Causes found on the database of run tincal_rdu-route-13
-------------------------------------------------------

- Open net318 (input319/Y to partition 1's ``scan_in[0]``): the shift ECO
  swapped input319 from BUFx2 to HB2xp67 because the buffer's preferred
  access point lay on the delay cell's pin, but the router had reached the
  pin with a VIA12 at x 163.291 to 163.319 um, on the west end of BUFx2's
  Y bar, which HB2xp67's bar (from 163.336 um) leaves open. The ECO now
  also checks every routed wire and via that lands on the pin; on
  route-13's 5_route.odb that check refuses input319 and accepts input116.
- Ingress hold and flat setup: the constraints choose the budgets'
  reference register when they are read. The flow chose it once, before
  the tree step's estimate, and wrote it into 4_cts.sdc:
  ``u_result.g_partition[3].u_fifo/g_entry[1].stored[21]``. On route-13's
  extracted wires it came 12 ps before the mean at SS and 43 ps before it
  at FF, while a register within 3 ps of the mean at both corners existed
  (``u_ingress/u_dispatch.g_column[1].u_register.disp_op[1]``). Against
  the stale reference, the global route's hold repair saw the ingress
  capture registers 40.6 ps short at FF and the ECO -31.1 ps; with the
  reference chosen on the extracted wires, capture_data[98] reads +26.7 ps
  of hold at FF, and the path of capture_data[235] held 206 ps of delay
  cells at SS (input188 HB3xp67 80.9 ps, hold14954 HB4xp67 125.2 ps).
- The two violations at partition 0's west edge: an M7 wire on the track at
  x 35.152 um over the partition drops to M6 by a VIA67 whose M6 landing
  reaches the partition's M6 obstruction (from x 35.100 um), and a VIA23 to
  the M3 track at x 35.073 um is 13 nm from the M2 obstruction. A second
  route with the two nets' wires off, and with 45 more nets near them,
  brought both back on the same tracks (repair step trials on route-13's
  database; the first two sessions stopped with DRT-1231 on a scan flop's
  SE pin until that pin's net was taken off too).

Tool lines
----------

::

  [tree step]  Budget reference of core_clk: ...u_queue/pair_data[174]...CLK, slow 446.2 ps (mean 444.1), fast 262.6 ps (mean 264.6)
  [global route] Budget reference of core_clk: ...u_round/row_t0[314]...CLK, slow 420.8 ps (mean 418.8), fast 247.0 ps (mean 249.1)
  [global route] Found 266 endpoints with hold violations.
  [global route] slow setup WNS 0.4, hold WNS 2.0; fast hold WNS -4.3 (end of step)
  Trunk segments below M6 beyond pin access: 10
  [INFO DRT-0199]   Number of violations = 0.   (elapsed 01:03:24, peak 24,535 MB)
  DRC repair: the detailed route left no violation
  [ECO func]  Budget reference of core_clk: ...u_dispatch.g_column[1].u_register.disp_row[0]...CLK, slow 413.4 ps (mean 413.8), fast 242.2 ps (mean 241.7)
  [ECO func]  before: slow setup WNS -55.1, fast hold WNS -3.6; after: slow setup WNS 5.0
  [ECO shift] fast hold WNS -7.8 before, -7.8 after

Before and after
----------------

=====================================  ===============  ===============
Figure                                 route-13         route-14
=====================================  ===============  ===============
global route overflow                  0                0
detailed route violations              2                0
trunk segments below M6 (trunk pass)   8                10
func setup at SS after the ECO         +5.1 ps          +5.0 ps
func hold at FF, flow's ECO session    -31.1 ps         -3.6 ps
shift hold at FF, flow's ECO session   -5.0 ps          -7.8 ps
ECO swaps (func / shift)               68 / 24          167 / 15
=====================================  ===============  ===============

Sign-off run tincal_rdu-signoff-12 on this database: SIGNOFF FAIL, 24
checks passed (clocks in every item, equiv, rtl, gatesim, lvs, power, ir);
hold/func/FF -0.341 ps (read_op[0] to a header register's SI), hold/shift/FF
-2.197 ps (scan_in[4] to u_partition_1/scan_in[0], 2 endpoints), one M2
corner spacing (M2.S.6) at (214.88, 243.37) between a clock net with a
non-default rule and a signal net, electrical open with 22 slew pins at SS
(worst 0.3632 ns). Not run: flat timing, clock insertion and skew, the
manufacturability checks.
