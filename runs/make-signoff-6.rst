make-signoff-6: the top and the status acknowledge ECO finished from run make-signoff-5's saved stages
==========================================================================================================

Run make-signoff-5 left the partition's results and views (SIGNOFF PASS
rdu_partition) and the top's stages up to the global route in the build
folder, on the same machine. This run finishes the steps of ``make
signoff`` from there, at commit 95f1586 (the flow, RTL and constraints of
commit 12719bf, at which the stages were made), from a driver outside the
repository, eight threads: ``make top-finish``, ``make top-status-eco``,
then ``make top-status-eco-signoff``. The checkout was new, so the saved
files were dated after it in their own order, which makes ``make`` start
from the first stage without a result: the top's detailed route. Times
are UTC. No other run ran on the machine until the sign-off run.

Step times::

  06:38  top-finish: trunk pass from 5_1_grt.odb
  07:13  detailed route started
  09:12  detailed route ended: 19,381, 2,012, 1,117, 78, 6, 6, then 0 violations
  09:13  5_route.odb; timing ECO stage
  10:17  ECO stage's routed step ended (1,462, 39, 13, then 0 violations)
  10:27  final report; GDS to 10:34
  10:34  top-status-eco
  11:46  status ECO's detailed route ended; final report and GDS
  11:51  top-status-eco-signoff (run tincal_rdu-signoff-21)
  12:38  SIGNOFF PASS tincal_rdu_eco: 31 passed

Top
---

- trunk pass: 10 trunk segments below M6 beyond pin access, as in
  route-14's trunk pass;
- detailed route 1 h 59 min (2 h 34 min with the trunk pass, peak 25.5
  GB);
- ``5_route.odb`` has route-14's MD5 (``b0c0ac20...``);
- the ECO stage's ``6_0_eco_route.odb`` (``da28cf6f...``) and
  ``6_1_fill.odb`` (``bed240cc...``) are run tincal_rdu-eco-5's files, so
  the frozen top's final database is the signed-off one.

Status acknowledge ECO
----------------------

``make top-status-eco``: the patched copy of the RTL synthesized (10:34
to 10:37), then the layout step on the frozen top's final database::

  ECO status: _3033_ is now NAND2x1_ASAP7_75t_R, B on _0508_
  ECO status: wires of 2548 clock nets fixed for the detailed route
  ECO status: 0 violations left by the detailed router
  ECO status: the wires of 2548 clock nets are unchanged and have their own wire types again

The same swap and nets as attempt 2 of run tincal_rdu-status-eco-1; the
detailed route read 14, then 0 violations, in two passes (about 63
minutes here, peak 25.7 GB). The ECO's ``6_1_fill.odb`` has MD5
``7490efdd...``; attempt 2's was not recorded, so the sign-off run's
figures (run tincal_rdu-signoff-21) and the flat timing and clock
insertion below are the ones compared: they equal runs
tincal_rdu-signoff-20's and tincal_rdu-status-eco-1's.

The layout picture of the ECO's final database (``make top-image
TOP_CHECK_ODB=../eco_status/6_final.odb``) is the same file as the
committed ``runs/tincal_rdu-status-eco-1.png`` (MD5 ``97656ce2...``).

Project checks on the ECO's database
------------------------------------

``make status-eco-flat-timing`` (from 12:39, beside the CI runs of
commits d190576 and ba94994): exit code 0. func SS setup +7.2 ps, hold +12.4 ps; func
FF setup +133.9 ps, hold +3.8 ps; shift SS hold +8.3 ps; shift FF hold
+2.6 ps, 0 failing endpoints in every session. ``make
status-eco-clock-insertion``: passed, insertion delay 486.1 ps (at most
595), skew 89.4 ps (at most 100). Both equal run
tincal_rdu-status-eco-1's figures on the first build.

Sign-off
--------

``make top-status-eco-signoff``: SIGNOFF PASS tincal_rdu_eco, 31 passed,
not applicable antenna, rebuilt and faults (run tincal_rdu-signoff-21).

Not run
-------

- the frozen top's own sign-off run (its database is that of runs
  tincal_rdu-signoff-18 and -19, by MD5);
- the project's checks of ``make signoff`` on the ECO's database other
  than flat timing and clock insertion (trunk, padding, tracks,
  threshold share, fill, scan shift, four-state), which run
  tincal_rdu-status-eco-1 made on attempt 2's database;
- ``make handoff`` and ``make handoff-check`` on the ECO's database.
