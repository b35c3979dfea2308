make-signoff-2: the release run of 1.0
======================================

``make signoff NUM_CORES=8`` (``scripts/signoff.sh``) at commit e6661bf, in
a fresh clone of the repository with an empty build folder, started at
12:39 UTC as the release run of 1.0. It builds the partition from its RTL
to GDS and its views (run rdu_partition-route-6), judges it (run
rdu_partition-signoff-6) and runs its own checks beside the top's flow; it
builds the top on the partition's views (run tincal_rdu-route-12), runs the
threshold-swap ECO, the final report and GDS, judges the top (run
tincal_rdu-signoff-10) and runs the project's checks of the block.

**The run was made in two stretches in the same build folder.** This
machine runs the routers about half as fast as the machine of runs
make-signoff-1 and tincal_rdu-route-11, and the first stretch was stopped
by hand at 18:20 UTC early in the third pass of the top's detailed route,
because it could not end in the machine time left. The second stretch
carried the run on in the same clone and build folder, at the same commit,
from the saved stages: the same make targets that ``scripts/signoff.sh``
runs for the top (``make top-finish NUM_CORES=8``, then ``make
top-signoff`` beside the block's checks, then ``make four-state``), from
18:50 UTC. Make found synthesis to the global route up to date and
restarted the detailed route step from the saved global route
(``5_1_grt.odb``), so the trunk pass and the whole detailed route ran again
from their start. The partition's steps, which had all passed, were not
repeated. Every step's verdict::

  signoff: PASS partition_flow
  signoff: PASS partition_views
  signoff: PASS partition_signoff
  signoff: PASS partition_trunk
  signoff: PASS partition_padding
  signoff: PASS partition_scan_shift
  (first stretch stopped at 18:20 in top_flow; second stretch from 18:50)
  signoff: PASS top_flow (23:06)
  signoff: PASS top_signoff (23:51)      SIGNOFF OPEN tincal_rdu
  signoff: FAIL top_trunk                24 segments below M6
  signoff: PASS top_padding
  signoff: PASS top_tracks
  signoff: FAIL flat_timing              func SS setup -11.1 ps
  signoff: FAIL clock_insertion          skew 153.4 ps
  signoff: PASS vt_share
  signoff: PASS utilization
  signoff: PASS top_scan_shift
  signoff: PASS four_state

Every figure of both levels equals that of the runs it repeats: the
partition those of rdu_partition-route-5 and -signoff-5, the top those of
tincal_rdu-route-11, the ECO of run tincal_rdu-eco-2 and sign-off run
tincal_rdu-signoff-9.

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
     - 49 minutes; 24 segments below M6 beyond pin access
     - 24
   * - Detailed route (second stretch)
     - 18,913, 2,013, 985, 62, 6, 6, then 4 for the stubborn-tile passes,
       2 and 0 at the end; 3 h 59 min for the step with its trunk pass of
       49 min (24.9 GB peak); in the first stretch the same first two
       passes, then stopped by hand
     - 18,913, 2,013, 985, 62, 6, 4, then 0 (1 h 27 min in all)
   * - Threshold-swap ECO
     - 1 clock buffer, 7 slew drivers and 84 setup cells to SL in the
       functional session; 1 hold cell in the shift session (shift hold
       at FF +6.1 ps after it)
     - the same swaps (run tincal_rdu-eco-2)
   * - Final report and GDS
     - 8 min 33 s for the report
     - n/a


Sign-off of the top
-------------------

Run tincal_rdu-signoff-10 (``make top-signoff``, 45 minutes), with the
pending list of commit e6661bf::

  SIGNOFF OPEN tincal_rdu (not signed off): 27 passed; open: clocks,
  electrical, record; not applicable: frozen, antenna, rebuilt, faults
  setup_slack_ns 0.003338 (func SS)   hold_slack_ns 0.00099 (func FF)
  clock_slew_ps 128.705 (TT, 776 of 10,609 pins)
  port_skew/func/SS/core_clk 0.043924 ns (at most 0.04715)
  slew/func/SS 57 pins over (worst wire16157/A 0.3668 ns), TT 41, FF 42
  ir_drop_pct 1.534 (VDD)   power_mw 347.12   drc_violations 0

The block's checks on the same database::

  trunk segments below M6                 24 (check_clock_trunk: failed)
  pin-dense cells without padding         0 of 18,480 (passed)
  shapes on reserved M7 tracks            0 (passed)
  flat timing func SS setup               -11.1 ps, 6 endpoints, TNS -34.6
  flat timing func FF hold                +1.0 ps; shift SS and FF pass
  core_clk insertion / skew, both levels  555.6 ps / 153.4 ps (skew fails)
  SLVT share                              top 15.6%, block 19.0% (passed)
  scan shift, top                         17 of 17 chains (passed)
  four-state run of the RTL               passed

The hand-off views of the top were built from this database by ``make
handoff`` after the run and read back by ``make handoff-check``
(``doc/integration.rst``). The layout picture of the routed top
(``runs/tincal_rdu_routed.png``), written from this run's ``6_final.odb``
by ``make top-image``, is byte for byte the picture of route-11.

Timeline on this machine: partition with its views 1 h 25 min; top
synthesis to the clock tree about 40 minutes; global route and its repair
58 minutes; detailed route with its trunk pass 4 h; ECO, final report and
GDS 16 minutes; the top's sign-off run 45 minutes beside the block's
checks. A run from an empty build folder therefore needs about 8 h 30 min
here.
