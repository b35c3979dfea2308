tincal_rdu-status-eco-1: the status acknowledge ECO on the routed top
=====================================================================

The layout step of the status acknowledge ECO (``make
top-status-eco-layout``, ``flow/tincal_rdu/eco_status.tcl``) on the
frozen top's final database, then the project's checks on its result and
its sign-off run (run tincal_rdu-signoff-20). Eight threads, as pinned in
the top's flow. Times are UTC, on the machine of run make-signoff-4.

The starting database
---------------------

The frozen top's final database was finished from the stages that run
make-signoff-4 had saved: ``make top-eco-route top-eco-guard`` (the
timing ECO stage's routed step and guard session), then ``make
top-finish``, ending at 21:46. ``6_0_eco_route.odb`` (MD5 ``da28cf6f...``)
and ``6_1_fill.odb`` (MD5 ``bed240cc...``) are the files of run
tincal_rdu-eco-5, so the starting database is the signed-off frozen top.

Attempt 1 (commit c3b249d)
--------------------------

``make top-status-eco-layout``, 21:46 to 22:38::

  ECO status: _3033_ AND2x2_ASAP7_75t_R -> NAND2x1_ASAP7_75t_R, B on _0508_

(the fabric reset on A, net8951; the old request net ``_1160_`` left B).
Nets ``_0737_``, ``_0508_``, ``net8951`` and ``_1160_`` were routed again.
The detailed route read 29, 15, 15, then 0 violations, in about 37
minutes, at a peak of 26.2 GB.

The router's repair also ripped up and routed again 8 clock nets:
``fab_clk``, ``clknet_0_fab_clk``,
``u_result.g_partition[1].u_round/clk_round``,
``u_result.g_partition[0].u_round/clk_round_clone4``, the ``clknet_0``
nets of those two, ``clknet_2_1__leaf_`` of partition 1's ``clk_round``
and ``clknet_2_3__leaf_`` of partition 2's ``clk_capture_clone3``. ``make
status-eco-top-check-trunk`` then counted 20 trunk segments below M6, 9
of them new M2 to M5 segments on the two gated rounding roots, against
11 on the frozen top.

Its sign-off run passed every group up to the mutants and was stopped in
drc to free the cores for attempt 2; its figures are not used.
``make top-status-eco-source status-eco-four-state``: FOUR STATE PASS on
the patched RTL.

The change (commit 511afa0)
---------------------------

``flow/lib/wires.tcl`` writes the wires of a list of nets as a script
that draws them again, with the wire type kept or set to FIXED; the
partition's trunk pass already used it. ``eco_status.tcl`` now writes
every clock net's wires twice before the detailed route (with their own
types, and as FIXED), draws the FIXED copy, routes, writes the clock
wires again as FIXED and stops with an error if that text differs from
the copy before the route, then draws the copy with the nets' own types.

The compare was seen to fail on a bad input: the FIXED text of every
clock net of the frozen final database against that of attempt 1's final
database differs in 629 lines, on the 8 nets above.

Attempt 2 (commit 511afa0)
--------------------------

``make top-status-eco-layout``, 22:58 to 23:42::

  ECO status: wires of 2548 clock nets fixed
  ...
  ECO status: the wires of 2548 clock nets are unchanged and have their own wire types again

The same gate swap and nets as in attempt 1. The detailed route read 14,
then 0 violations, in two passes (32.5 minutes, peak 26.4 GB). The
flow's final report and GDS ended with exit code 0. The layout picture
(``runs/tincal_rdu-status-eco-1.png``, ``make top-image`` on the ECO's
final database) is the same file as eco-5's, as the swap changes a cell
of equal width and four short signal nets.

Project checks on attempt 2 (``make status-eco-CHECK``)
-------------------------------------------------------

- ``top-check-trunk``: 11 segments below M6, the same 11 as on the frozen
  top (exit code 2; an open item);
- ``top-check-padding``: 0 of 18,480 pin-dense cells without padding;
- ``top-check-tracks``: 0 shapes on the reserved M7 tracks;
- ``vt-share``: SLVT partition 20.2%, top 17.2%, block 19.4% of 185,536
  cells;
- ``utilization``: north strip 23.7%, west column 43.3% of the free area
  (core 25.2%);
- ``scan-shift-top``: 17 of 17 chains PASS;
- ``flat-timing``: PASS. func SS setup +7.2 ps, hold +12.4 ps; func FF
  setup +133.9 ps, hold +3.8 ps; shift SS hold +8.3 ps; shift FF hold
  +2.6 ps;
- ``clock-insertion``: PASS, insertion 486.1 ps, skew 89.4 ps over
  28,259 sinks (185,572 leaf cells).

Every figure is the frozen top's of run tincal_rdu-eco-5.

Sign-off run tincal_rdu-signoff-20
----------------------------------

``signoff run signoff/tincal_rdu_eco.toml -D
partition_views=build/rdu_partition/views --record``, started at 23:43.
By 23:59 these groups had passed: lock, placement, size, grid, structure,
crossings, design, parasitics, electrical, slack (45 of 45), equiv (6 of
6), corners, macros, frozen (6 of 6), bench (16 of 16), coverage, gatesim
(24 of 24), exceptions, clocks, constrained, sdc, power, routing, rtl,
lvs, ir and mutants. The drc group was running when the machine was shut
down at about 00:00, so the run gave no verdict. Its ``--record`` wrote
the ``tincal_rdu_eco`` rows of ``runs/signoff.csv`` (setup +7.221 ps,
hold +3.794 ps, 351.005 mW, 35,970 cells after synthesis, wire length
683,878 um).

Not run
-------

- a whole sign-off run of the ECO's database to its verdict;
- ``make handoff-check`` on the hand-off views built from the ECO's
  final database (``make handoff HANDOFF_JOBS=3`` ended with exit code 0).

The machine was replaced after the shutdown, so the build folder was
lost; run make-signoff-5 rebuilds it.
