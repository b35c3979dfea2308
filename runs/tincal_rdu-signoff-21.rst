tincal_rdu-signoff-21: sign-off run of the status acknowledge ECO's final database
==================================================================================

``make top-status-eco-signoff`` (``signoff run signoff/tincal_rdu_eco.toml
-D partition_views=build/rdu_partition/views``, without ``--record``, as
run tincal_rdu-signoff-20 wrote the ``tincal_rdu_eco`` rows of
``runs/signoff.csv``), at commit 95f1586, on the ECO's final database of
run make-signoff-6. Started 11:51 UTC, ended 12:38 UTC (drc 2,785 s;
the CI run of commit d190576 ran beside it from 12:14).

Verdict lines of the run::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 70 s
  PASS  size         2 of 2 items passed, 90 s
  PASS  grid         7 of 7 items passed, 113 s
  PASS  design       14 of 14 items passed, 137 s
  PASS  structure    7 of 7 items passed, 157 s
  PASS  parasitics   3 of 3 items passed, 231 s
  PASS  electrical   13 of 13 items passed, 234 s
  PASS  slack        45 of 45 items passed, 253 s
  PASS  macros       11 of 11 items passed, 255 s
  PASS  equiv        6 of 6 items passed, 274 s
  PASS  corners      11 of 11 items passed, 276 s
  PASS  crossings    8 of 8 items passed, 314 s
  PASS  frozen       6 of 6 items passed, 368 s
  PASS  coverage     3 of 3 items passed, 392 s
  PASS  bench        16 of 16 items passed, 429 s
  PASS  gatesim      24 of 24 items passed, 806 s
  PASS  power        4 of 4 items passed, 860 s
  PASS  exceptions   3 of 3 items passed, 918 s
  PASS  constrained  19 of 19 items passed, 921 s
  PASS  clocks       16 of 16 items passed, 921 s
  PASS  sdc          21 of 21 items passed, 928 s
  PASS  routing      6 of 6 items passed, 1069 s
  PASS  mutants      2 of 2 items passed, 1090 s
  PASS  lvs          7 of 7 items passed, 1204 s
  PASS  rtl          6 of 6 items passed, 1208 s
  PASS  ir           2 of 2 items passed, 1219 s
  PASS  drc          3 of 3 items passed, 2785 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tincal_rdu_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures (the ``record`` group passed 18 of 18 items): setup slack +7.221 ps and hold slack +3.794 ps, 47,699 timed
endpoints, 16 exceptions over 327 endpoints, 351.01 mW with the
partitions, 35,970 cells after synthesis, 683,878 um of wire, bench 16
and 8 elements per cycle (BF16, FP32). Every figure equals run
tincal_rdu-signoff-20's, the run of the same ECO on the machine before,
which was cut off in drc.

Notes of the run, in short: paths through ``fakeram_256x128`` are
estimates (typical view only); the partition is timed by its Liberty
views and traced to its pins in lvs; drc ran the deck on 185 of the
die's 924 windows, and 174,966 markers lie in 17 rules that stock blocks
break too, which the command does not judge; the mutants group's
survivor 97 is the one listed in ``signoff/pending``.
