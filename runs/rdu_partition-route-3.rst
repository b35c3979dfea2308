rdu_partition-route-3: row pins spread over the north edge, fanout limit and setup margin
=========================================================================================

The partition was built again from its synthesis to GDS with ``make
partition-finish NUM_CORES=8`` and its views with ``make partition-views``.
The RTL is that of the freeze. Three flow changes came from the records of
runs rdu_partition-route-2, rdu_partition-signoff-2 and tincal_rdu-route-1:

- Row pins (DR-10): ``row_sum``, ``row_flags``, ``row_valid`` and
  ``row_credit`` (325 pins) now lie in 41 groups of eight, in bit order from
  west to east, over the whole north edge (``flow/rdu_partition/io.tcl``).
  They had been held to the two middle lane slices, 40 um of the edge.
- Fanout limit: the floorplan sets a maximum fanout of 32 for the flow's
  repair. The placement's repair then split 154 nets; the shift enable leaf
  that missed the slew limit at sign-off had 85 loads.
- Setup margin: timing is repaired to 20 ps (``SETUP_SLACK_MARGIN``), since
  the shift enable paths lost 20 ps between global and detailed routing in
  run rdu_partition-route-2.

The clock trunk pass after global routing (``trunk.tcl``) ran in this build
for the first time. The run took 64.5 minutes on eight threads, 40 of them in
detailed routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rdu_partition-route-2
     - rdu_partition-route-3
   * - Global route overflow
     - 0
     - 0 (31.2% of the resources used)
   * - Detailed route
     - 0 violations, 245,494 um
     - 0 violations, 257,253 um, 373,902 vias
   * - Setup WNS / TNS, SS (flow's extraction)
     - -12.5 ps / -150.2 ps
     - +8.1 ps / 0
   * - Setup WNS, FF
     - +99.2 ps
     - +238.2 ps
   * - Hold WNS, SS / FF
     - +11.4 ps / +7.4 ps
     - +11.3 ps / +5.6 ps
   * - ``core_clk`` arrival, SS
     - 215.0 to 263.7 ps, mean 235.6 ps
     - 204.5 to 269.2 ps, mean 239.3 ps (registers 217.0 to 260.3 ps)
   * - Repair buffers (hold buffers)
     - 2,549 (705)
     - 2,948 (764)
   * - Mean register latency in the views, SS / TT / FF
     - 212.8 / 160.2 / - ps
     - 216.8 / 163.4 / 132.7 ps
   * - Clock trunk segments below M5 (``make partition-check-trunk``)
     - 28 (136.6 um on M4)
     - 8 (4.0 um on M4, each a jog of 0.1 to 2.1 um beside a buffer): failed
   * - Pin-dense cells without padding (``make partition-check-padding``)
     - 0 of 8,849
     - 0 of 8,849: passed

The trunk pass rerouted all 66 trunk nets on M5 and M6 with no guide below
M5 beyond a pin's gcell; the detailed router then left eight short M4 jogs,
which stay listed (``partition_clock_trunk``). The pins of the views are
those of the placed partition, so the top's floorplan can be made from the
views of its placement (``make partition-placed-views``) while the
partition routes. The picture of the routed partition is
``runs/rdu_partition_routed.png`` (``make partition-image
CHECK_ODB=6_final.odb IMAGE=runs/rdu_partition_routed.png``): the row pins
now run along the whole north edge.

The floorplan check of CI (``scripts/check_floorplan.tcl``, ``make
partition-check-floorplan``) now holds the row pins to their groups of
eight. On the placed partition of this run it passed (0 misplaced); on the
placed partition of run rdu_partition-route-2, with the pins of the old
rule, it failed with 310 row pins misplaced.
