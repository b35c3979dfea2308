tincal_rdu-route-2: the top on the spread partition pins, to GDS
================================================================

The top was built from its synthesis to GDS with ``make top-finish`` (eight
threads) on the views of run rdu_partition-route-3, whose row pins lie over
the whole north edge (DR-10). Two trial builds judged the changes below at
the clock tree and global route, on the placement of the top made with the
views of the partition's placement (``make partition-placed-views``) in
build folders of their own; their figures are marked as trials.

Global route
------------

With the row pins spread, the trial's global route still overflowed by
55,021 gcell edges, nearly all on M3 and M5 over the upper partitions, with
M7 only 6.6% used::

  M3             1171974        394439           33.66%             1 /  5 / 37299
  M5              931344        186100           19.98%             0 /  3 / 15641
  M7              504360         33343            6.61%             1 /  3 / 773

The guides of the crossing nets ran on M3 straight over the partitions
(for a buffered row net of partition 3, from y = 119.1 to 238.8 um on M3 at
x = 164.7 um). The global router's M7 resources were about 41% of the
outline's tracks, which is the area outside the partitions: the router
blocks the top routing layer over any macro that obstructs the layer below
it, so with M7 as the top layer it removed M7 over the partitions, whose
abstract obstructs M1 to M6 (DR-11). A second trial with M8 as the
router's top layer, under an obstruction over the whole outline, brought M7
back over the partitions and the overflow down to 25,300 edges. What was
left had a capacity of one or two tracks a gcell over the partitions: the
router counts each minimum-width blockage on a reserved M7 track as about
two tracks (1,577,311 M7 resources without the blockages, 941,555 with
them). For the global route alone the blockages now give way to an M7
adjustment of 0.4375, which takes the reserved quarter and then the
platform's margin of a quarter; the blockages are restored before detailed
routing. On the trial placement the overflow fell to 3,972 edges.

In this run the global route took 5.5 minutes and ended with 4,332 edges of
overflow, mostly M3 over the upper right partition where the rounding unit
of partition 3 gathers its rows, and M4 beside the buffer macros::

  M3             1171974        305725           26.09%             1 /  1 / 2579
  M4              895334        146036           16.31%             2 /  1 / 594
  M5              931344        175003           18.79%             0 /  1 / 613
  M6              644079        138105           21.44%             2 /  1 / 478
  M7              811533        103697           12.78%             0 /  2 / 23

The step then ends without its guides and without its incremental repair,
and the detailed routing step routes globally once more. With one
congestion iteration there the overflow rose to 29,074 edges, so that
route was stopped, and it now takes the step's five (4,332 edges again).

Clock tree
----------

The trials found two faults in the clock tree of run tincal_rdu-route-1:

- Each partition's clock pin hung on a tree net through one buffer beside
  the pin, so the long wire to the pin loaded the tree. Three such wires on
  the root net moved every top register 70 to 130 ps later when the
  partitions were attached (335.4 to 524.5 ps before, 403.8 to 655.1 ps
  after). Each partition now has a drive buffer beside its source, a
  repeater at the strip's south edge above its pin, and a buffer beside
  the pin.
- One H-tree spanned all top registers, so its branch points fell in the
  channels and its nets crossed the partitions east to west, where the top
  has no horizontal layer (a leaf net from x = 155 to x = 22 um on M6 over
  partition 0).

The register tree is now built below one tap for each region, at the
middle of its sinks: the strip (1,428 sinks), the west column (586) and the
channels (8). The partitions hang on the root, which puts their registers
at 392.6 ps on average at SS, and each tap gets delay buffers until its
registers reach that mean less 20 ps::

  Partition registers at 392.6 ps on average
  Region taps delayed towards 372.6 ps
    strip    registers from 285.8 to 383.3 ps with 4 delay buffers
    column   registers from 317.3 to 366.2 ps with 2 delay buffers
    channel  registers from 244.4 to 366.4 ps with 5 delay buffers

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - tincal_rdu-route-1
     - tincal_rdu-route-2
   * - Setup WNS / TNS after the tree's repair
     - -13.3 / -19.4 ps
     - -50.5 / -68.5 ps
   * - Hold WNS, SS / FF
     - +14.5 / +8.8 ps
     - +10.2 / +9.9 ps
   * - Hold buffers
     - 5,093
     - 4,876
   * - Top register arrivals
     - 403.7 to 655.1 ps
     - 326.9 to 507.0 ps, mean 401.5 ps
   * - Partition clock pins (their registers about)
     - 220.5 to 257.1 ps (433 to 470 ps)
     - 148.6 to 200.3 ps (365 to 417 ps)

Detailed route
--------------

On the global route's 4,332 edges of overflow, the first pass of the
detailed router (eight threads) took 47 minutes and left 27,008
violations; the second pass then took about 4 minutes for each tenth of
the outline. A route to convergence would not have ended within the
session, so the router stops after its iterations 0 and 1
(``DETAILED_ROUTE_END_ITERATION = 1``), and the top reaches GDS and its
sign-off run with the violations counted.

Routed top
----------

``make top-finish`` took 127 minutes from the global route on (the
detailed route 120 of them). The detailed router ended its second pass
with 3,833 violations and 596,864 um of wire. The flow's final report,
with its own extraction at both corners::

  Slack of the routed top
    slow   setup WNS   -219.0 TNS   -51451.3   hold WNS    -36.1 TNS     -273.1
    fast   setup WNS     87.1 TNS        0.0   hold WNS    -29.8 TNS     -748.8

The global route ended with overflow, so the step's repair on global-route
wires did not run, and the detours of the congested crossings came to the
final timing unrepaired. At SS the top's registers receive ``core_clk`` at
335.5 to 512.5 ps, and the partitions' clock pins at 133.2 to 228.5 ps
(their registers at about 350 to 445 ps). The flow's own drop analysis,
which feeds the top's grid at its M9 pins and loads it with the top's cells
and buffer macros alone (39.8 mW), read 4.03% on VDD and 2.70% on VSS.

The layout picture is ``runs/tincal_rdu_routed.png`` (``make top-image
TOP_CHECK_ODB=6_final.odb TOP_IMAGE=runs/tincal_rdu_routed.png``, with the
colours of tincal_rdu-place-3): the rounding band (red) runs along the
strip's south edge above the partitions, the result FIFOs (purple) east of
the buffer macros, the header array (orange) in the west column.

Project checks on the routed top
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make top-check-trunk``
     - 53 trunk segments below M6 (M3 to M5 jogs), 3,623.6 um of trunk on
       M7 and 2,895.7 um on M6: failed
   * - ``make top-check-padding``
     - 0 of 17,143 pin-dense cells without a free site: passed
   * - ``make top-check-tracks``
     - 1,659 shapes on reserved M7 tracks (534 wires, 1,083 vias, 42
       patches), beside the 1,073 blockages that the detailed router had:
       failed
   * - ``make vt-share``
     - SLVT 20.2% of the partition's cells, 17.9% of the top's, 19.6% of
       the block's 181,874: passed
   * - ``make utilization``
     - top core 72.1% with the macros; strip 20.5% of its free area, column
       37.8%: reported
   * - ``make clock-insertion`` (flat, func, SS, both netlists with their
       extracted parasitics)
     - insertion 548.9 ps (at most 595), skew 206.5 ps (at most 100):
       failed. Top 356.6 to 548.9 ps; partitions 0 and 1 at 342.4 to 415.0
       ps, partitions 2 and 3 at 416.0 to 514.1 ps; latest sink a header
       register (``row_selected[75]``), earliest a bank macro of partition 0
   * - ``make flat-timing``, func, SS
     - setup -202.1 ps (884 endpoints, TNS -47,102.1 ps), hold -23.2 ps (4
       endpoints): failed
   * - ``make scan-shift-top``
     - all 17 chains pass (16 of 575 to 578 flops on ``core_clk``, one of
       94 on ``fab_clk``), 2,243 cycles

Flat timing in the other corner and mode (``make flat-timing``): func FF
setup +76.7 ps, hold -18.1 ps (58 endpoints); shift SS setup +4,769.4 ps,
hold -74.9 ps (29); shift FF setup +5,914.9 ps, hold -42.9 ps (88); no
unconstrained endpoint in either mode now that the freed ``scan_en`` has an
input delay.
