make-signoff-2: the release run of 1.0, stopped in the top's detailed route
============================================================================

``make signoff NUM_CORES=8`` (``scripts/signoff.sh``) at commit e6661bf, in
a fresh clone of the repository on a new machine, with an empty build
folder, started at 12:39 UTC as the release run of 1.0. It builds the
partition from its RTL to GDS and its views (run rdu_partition-route-6),
judges it (run rdu_partition-signoff-6) and runs its own checks beside the
top's flow; it builds the top on the partition's views (run
tincal_rdu-route-12), runs the threshold-swap ECO, the final report and
GDS, judges the top and runs the project's checks of the block.

**The run did not end.** This machine ran the routers about half as fast
as the machine of runs make-signoff-1 and tincal_rdu-route-11, and the top
was in the third pass of its detailed route when the run was stopped; the top's ECO,
its sign-off run and the block's checks did not run. The script's summary
up to then::

  signoff: PASS partition_flow
  signoff: PASS partition_views
  signoff: PASS partition_signoff
  signoff: PASS partition_trunk
  signoff: PASS partition_padding
  signoff: PASS partition_scan_shift
  (top_flow running at the stop)

Partition
---------

The partition's inputs are those of runs rdu_partition-route-5 and
make-signoff-1, and the build reproduced them: the detailed route
converged to zero violations (49 min 43 s on eight threads, against 26
minutes on the machine of make-signoff-1), and the sign-off run's figures
equal those of run rdu_partition-signoff-5 to the last digit::

  SIGNOFF PASS rdu_partition: 29 checks passed; n/a: frozen, antenna,
  rebuilt, levels, faults
  setup_slack_ns 0.015443 (func SS)   hold_slack_ns 0.005702 (func FF)
  clock_latency_ns 0.2388   clock_skew_ns 0.0433   port_skew_ns 0.0217
  clock_slew_ps 33.858   power_mw 74.849   ir_drop_pct 0.931
  placed_cells 35049   cell_area_um2 4589.86   utilisation_pct 54.7

Its own checks: trunk segments below M5 0 (``check_clock_trunk:
passed``), pin-dense cells without a free site 0 of 8,849
(``check_padding: passed``), and ``SCAN SHIFT PASS`` on all four chains.

The partition's hand-off views were built from this database by ``make
handoff-rdu_partition``; their pin table equals the integration guide's.

Top
---

The flow of commit e6661bf, whose inputs up to the routed database are
those of run tincal_rdu-route-11 (commit cd041e5):

.. list-table::
   :header-rows: 1

   * - Stage
     - This run (route-12)
     - Run tincal_rdu-route-11
   * - Synthesis
     - netlist MD5 ``5755ce4f...`` (2 min 26 s)
     - the same netlist since route-8
   * - Global placement
     - ``3_3_place_gp.odb`` MD5 ``221f6841...`` (6 min 40 s)
     - the same file (route-8's)
   * - Clock tree
     - 21 min 20 s
     - n/a
   * - Global route and its repair
     - 0 overflow, usage 1,166,730 of 5,908,319 (19.75%); repair at the
       slew margin of 40 inserted 1,256 buffers in 850 nets and resized
       320 cells (58 min for the step)
     - 0 overflow, the same usage; 1,252 buffers in 846 nets and 320
       resized, as its record states
   * - Trunk routes
     - 50 minutes
     - n/a
   * - Detailed route
     - 18,913 and 2,013 violations after the first two passes (1 h 47
       min); stopped by hand at 18:20 UTC early in the third pass
     - 18,913, 2,013, 985, 62, 6, 4, then 0 (1 h 27 min in all)

The first two detailed passes ended with route-11's counts of violations.
The run was stopped by hand at 18:20 UTC, since it could not end in the
machine time left. The
top's figures in the README therefore stay those of runs
tincal_rdu-route-11, tincal_rdu-eco-2 and tincal_rdu-signoff-9, with the
flow inputs of commit e6661bf, and release 1.0 is not made. At this
machine's pace the whole run takes, by an estimate from the stages reached, about eight hours (partition 1 h 25
min with its views, the top's route about 4 h), so a release run needs that
much machine time in one stretch, or must be carried on in the same build
folder from the stage it reached.
