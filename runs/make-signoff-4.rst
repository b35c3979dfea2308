make-signoff-4: rebuild of the frozen design on a new machine (stopped)
=========================================================================

``make signoff NUM_CORES=8`` (``scripts/signoff.sh``) in a fresh clone of
the repository at commit 1b24ec7 with an empty build folder, started at
14:59 UTC, to rebuild the frozen top's final database for the status
acknowledge ECO. The machine was new, so no earlier build was at hand.
The run was stopped at about 20:35 UTC, in the routed step of the top's
timing ECO stage (its detailed route at 40% of the first pass), before
the top's final database.

Step verdicts of the script (start times in UTC)::

  signoff: PASS partition_flow          (14:59)
  signoff: PASS partition_views         (15:52)
  signoff: PASS partition_signoff       (15:54)
  signoff: PASS partition_trunk
  signoff: PASS partition_padding
  signoff: PASS partition_scan_shift    (16:06)
  top_flow                              (15:54, stopped)

Partition
---------

SIGNOFF PASS rdu_partition, 34 checks, with the figures of run
rdu_partition-signoff-6 to the last digit: setup +15.443 ps at SS, hold
+5.702 ps at FF, 74.85 mW, static drop 0.931%, 35,049 placed cells,
wire length 255,391 um.

Top
---

- synthesis netlist MD5 ``5755ce4f...``, as since route-8;
- global route (16:27 to 18:03), trunk pass (to 18:26), detailed route
  (to 19:46): 19,381, 2,012, 1,117, 78, 6, 6, then 0 violations, as in
  route-14;
- ``5_route.odb`` has route-14's MD5 (``b0c0ac20...``);
- the ECO stage's func and shift sessions ended (19:50), and its routed
  step was running when the run was stopped. ``6_0_eco_func.odb`` and
  ``6_0_eco_shift.odb`` are saved; the top's final database was not
  reached.

Step times on this machine: partition 53 minutes to its views (detailed
route 29), top clock tree 17 minutes, global route and its repair 96
minutes, trunk pass 23 minutes, detailed route 80 minutes.

The status acknowledge ECO ran as a trial on a copy of ``5_route.odb``
(flow variant ``eco_status_trial``, outside make): the gate swap, the
incremental global route and the start of the detailed route (8
violations at 30% of its first pass) ran, and the session was then
killed by the kernel for memory (25 GB) while the ECO stage's routed
step of this run, 23.7 GB, ran beside it. It was not repeated.
