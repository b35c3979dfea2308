make-signoff-5: rebuild of the status acknowledge ECO's databases on a new machine (stopped)
==========================================================================================

The machine of run tincal_rdu-status-eco-1 was shut down during the ECO's
sign-off run (tincal_rdu-signoff-20), and its replacement had an empty
build folder. This run rebuilds the ECO's databases with the steps of
``make signoff`` (``scripts/signoff.sh``) in order, from a driver outside
the repository, at commit 12719bf, eight threads: ``make partition-finish
NUM_CORES=8``, ``make partition-views NUM_CORES=8``, then ``make
partition-signoff`` beside ``make top-finish``, then ``make
top-status-eco`` and ``make top-status-eco-signoff``. The frozen top's
own sign-off run is left out, as its database is the one of runs
tincal_rdu-signoff-18 and -19. Times are UTC. The CI run of commit 12719bf
(fresh clone, empty HOME) ran beside the partition's flow: 6 passed, 0
failed, in 23 minutes.

Step times::

  00:15  partition-finish
  01:26  partition-views
  01:28  partition-signoff and top-finish
  01:42  partition-signoff: SIGNOFF PASS rdu_partition
  03:39  top global route saved (5_1_grt.odb)
  04:13  top trunk pass done, detailed route started
  05:48  top detailed route killed for memory

Partition
---------

71 minutes to GDS (53 in make-signoff-4; the CI run shared the cores).
SIGNOFF PASS rdu_partition, 29 passed, with the figures of run
rdu_partition-signoff-6 to the last digit: setup +15.443 ps at SS, hold
+5.702 ps at FF, 74.849 mW, 24,050 timed
endpoints; record 17 of 17.

Top
---

- synthesis netlist MD5 ``5755ce4f...``, as since route-8;
- trunk pass: 10 trunk segments below M6 beyond pin access, as in
  route-14's trunk pass;
- detailed route: 19,381 violations after the first pass and 2,012
  after the second, as in route-14.

The top's detailed route ended at 05:48, 60% into its third pass (2 h 8
min in): the kernel killed it for memory (openroad at 25 GB resident)
six minutes after the CI run of commit 95f1586 started beside it. The
top's final database and the ECO's were not reached. The saved stages up
to the global route and the trunk pass stand in the build folder; run
make-signoff-6 resumes from them.
