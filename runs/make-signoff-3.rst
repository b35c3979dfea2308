make-signoff-3: both levels from an empty build folder at the current flow
=========================================================================

``make signoff NUM_CORES=8`` (``scripts/signoff.sh``) in a fresh clone of
the repository with an empty build folder, started at 21:08 UTC at commit
8d81939. At 23:20 UTC, while the top was in its global route, the clone
was advanced to commit 16d2e5b, which changes only the top's ECO stage
(the guard session's clock balance and the new scan session, in
flow/tincal_rdu/eco_vt.tcl and the ECO variables of
flow/tincal_rdu/tincal_rdu.mk). The stages that had run by then
(partition to GDS, views, sign-off and checks; top synthesis to the clock
tree) read no file that this commit changes, and every later make call of
the script re-reads the make files, so the ECO stage ran as commit
16d2e5b has it. The run is therefore not a clean run of one commit from
its first step: it is one of 8d81939 up to the global route and of
16d2e5b from there, with the same flow files for every step as 16d2e5b
(and as the later commits, which change records and documents only).

Step verdicts of the script (start times in UTC)::

  signoff: PASS partition_flow          (21:08)
  signoff: PASS partition_views         (21:49)
  signoff: PASS partition_signoff       (21:51)
  signoff: PASS partition_trunk         (21:59)
  signoff: PASS partition_padding       (21:59)
  signoff: PASS partition_scan_shift    (21:59)
  signoff: PASS top_flow                (21:51)
  signoff: PASS top_signoff             (01:59)
  signoff: FAIL top_trunk               (02:16)  11 segments below M6
  signoff: PASS top_padding             (02:17)
  signoff: PASS top_tracks              (02:17)
  signoff: PASS flat_timing             (02:17)
  signoff: PASS clock_insertion         (02:24)
  signoff: PASS vt_share                (02:24)
  signoff: PASS utilization             (02:24)
  signoff: PASS top_scan_shift          (02:24)
  signoff: PASS four_state              (02:29)
  signoff: 16 passed, 1 failed (top_trunk)

The script ended at 02:33 UTC with exit status 2, from the one failed
step.

Partition
---------

The sign-off run's figures equal those of runs rdu_partition-signoff-5 and
-6 to the last digit (setup +15.443 ps at SS, hold +5.702 ps at FF, 74.85
mW, static drop 0.931%, 35,049 placed cells, wire length 255,391 um):
SIGNOFF PASS rdu_partition. Its final netlist is the same file as that of
the database the top's runs since route-14 were built on, and its SPEF
differs only in its date line.

Top
---

The build reproduced run tincal_rdu-route-14 and the ECO of run
tincal_rdu-eco-5 exactly:

- synthesis netlist MD5 ``5755ce4f...``, as since route-8;
- global route: every line of its log but the times equal route-14's;
  trunk pass 10 segments below M6 beyond pin access;
- detailed route: 19,381, 2,012, 1,117, 78, 6, 6, then 0 violations, as
  in route-14; ``5_route.odb`` has route-14's MD5 (``b0c0ac20...``);
- ECO: the func and shift sessions made the same swaps and resize
  requests (the same lines, the func session's in another order); the
  routed step's ``6_0_eco_route.odb`` (0 violations at its end) and the
  final ``6_1_fill.odb`` have the MD5s of eco-4's and eco-5's
  (``da28cf6f...``, ``bed240cc...``); the guard session balanced the same
  partition pins (217.4, 217.2, 217.7 ps to 201.1, 201.5, 198.7 ps) and
  slowed the same 17 gates, the scan session swapped the same 11 cells;
- ``6_final.v`` and ``6_final.def`` equal eco-5's byte for byte, and
  ``6_final.spef`` equals it but for its date line.

Step times on this machine (eight threads, with other runs beside it for
part of the time): partition 41 minutes to its views (detailed route 24
minutes), top clock tree 14 minutes, global route and its repair 64
minutes, trunk pass 25 minutes, detailed route 78 minutes (peak 25.4 GB),
ECO stage 54 minutes with its routed step, final report and GDS about 10
minutes.

The top's sign-off run in this build: **SIGNOFF PASS tincal_rdu, 29
checks** (setup +7.221 ps at SS, hold +3.794 ps at FF, clock skew in the
top's view 82.0 ps, port skew 41.5 ps, clock slew 51.5 ps, 351.0 mW,
static drop 1.534%), the figures of run tincal_rdu-signoff-18. The lock
check is not applicable in this clone, which has no locked limits beside
it, where the runs in the project's own folder pass it (30 checks there).
make top-check-trunk reads 11 segments below M6, as on eco-4 and eco-5.

The project's checks in this build give the figures of run
tincal_rdu-eco-5: make flat-timing passes (func SS setup +7.2 ps, func FF
hold +3.8 ps, shift SS hold +8.3 ps, shift FF hold +2.6 ps), make
clock-insertion passes (insertion 486.1 ps, skew 89.4 ps against 100 ps),
vt-share, utilization, the top's scan shift and the four-state run pass.
