make-handoff-1: hand-off views of the databases that the sign-off command passed, and their read-back
======================================================================================================

``make handoff`` at commit ff7a24e and ``make handoff-check`` at commit
8433700, on the build folder of runs make-signoff-5 and make-signoff-6
(the same machine; no layout step ran). The views of each level are
written from the database that its sign-off run judged: the partition's
``6_final.odb`` (sha256 ``a7f4b273096d91b2...``, run
rdu_partition-signoff-6) and the top's status acknowledge ECO database
``eco_status/6_final.odb`` (sha256 ``e6864356e969468a...``, run
tincal_rdu-signoff-21). Times are UTC; one thread a session, four
sessions at a time.

Step times::

  14:12  make handoff (ff7a24e): layout views, three models a level
  14:16  both README.txt written, exit code 0
  14:17  make handoff-check (ff7a24e): the top's "database" item failed
  14:21  ended, exit code 2
  14:29  make handoff-check (8433700): exit code 2, timing misses only
  14:34  ended

The first read-back failed the top's database item: the check took the
first sign-off input under ``base/`` as the judged database, which for
the ECO's run is the frozen start. Commit 8433700 makes it take the
database that the sign-off configuration names under ``[files] odb``.
The fixed item was seen to fail on the frozen top's database against the
ECO's run, on the frozen top's configuration, and on a configuration that
names no database.

Read-back of the top (``build/handoff/tincal_rdu/check.txt``)::

  PASS  views                  14 of 14 present
  PASS  database               .../eco_status/6_final.odb is the one that build/signoff/tincal_rdu_eco/report.json judged (verdict PASS)
  PASS  layout                 tincal_rdu.gds is .../eco_status/6_final.gds
  PASS  func SDC               tincal_rdu.func.sdc is the file that the sign-off run read
  PASS  shift SDC              tincal_rdu.shift.sdc is the file that the sign-off run read
  PASS  abstract               read, BLOCK of 274.536 x 329.400 um (outline 274.536 x 329.400), 543 signal pins, 0 differ from the layout's, 0 extra; supply VSS:GROUND:M9=28 VDD:POWER:M9=27
  PASS  reserved tracks        0 of 2751 abstract shapes on the layer reach into 0 of the 1073 reserved tracks, 0.000 um (0.000% of their length)
  PASS  model SS / TT / FF     read, 543 signal and 2 supply pins, 0 of the abstract's missing, 0 not in it, 771 arc sets
  PASS  netlist                linked, 543 ports, as the abstract's signal pins
          mode   corner   setup  sign-off  diff  hold  sign-off  diff
    PASS  func   SS         7.2       7.2  +0.0  10.8      10.9  -0.1
    FAIL  func   TT       110.5     109.5  +1.1   7.9       7.0  +0.9
    PASS  func   FF       141.1     141.0  +0.1   3.8       3.8  +0.0
    NOTE  shift  SS      6632.0    6624.5  +7.5   7.5      10.9  -3.3
    NOTE  shift  TT      6884.7    6876.7  +8.0   2.1       7.0  -4.9
    NOTE  shift  FF      7028.7    7019.7  +9.0  -2.4       3.8  -6.2
  handoff_check tincal_rdu: failed: timing func TT

Read-back of the partition (``build/handoff/rdu_partition/check.txt``)::

  PASS  views, database, layout, func SDC, shift SDC
  PASS  abstract               BLOCK of 113.400 x 113.400 um, 417 signal pins, 0 differ from the layout's, 0 extra; supply VSS:GROUND:M6=21 VDD:POWER:M6=21
  PASS  model SS / TT / FF     417 signal and 2 supply pins, 0 missing, 0 not in the abstract, 502 arc sets
  PASS  top's views            abstract and models equal those in build/rdu_partition/views
  PASS  netlist                linked, 417 ports
    PASS  func   SS        15.4      15.4    +0.0   7.0       7.4  -0.4
    PASS  func   TT       173.2     173.2    +0.0   9.5       9.5  +0.0
    FAIL  func   FF       238.5     239.8    -1.3   5.7       5.7  +0.0
    NOTE  shift  SS / TT / FF: setup +94 to +160 ps, hold -1.5 to +2.5 ps off
  handoff_check rdu_partition: failed: timing func FF

The partition's figures equal those of its earlier read-backs (pending
row ``handoff_readback_partition``).

The top's func TT miss was read in an STA session of the views at TT
(``report_checks`` on the worst path): the path ``ing_data[233]`` into
``u_ingress/capture_data[233]`` has the same data and capture delays as
in the sign-off run's report within 0.1 ps, and differs by its input
budget's reference register, ``u_ingress/u_queue/collect_data[62]`` (late
clock 330.8 ps) in the read-back against ``row_t0[264]`` of partition 3's
rounding unit (331.9 ps) at sign-off. The budget script takes the
register nearest the mean clock arrival and leaves the macros' clock pins
out only where a database is loaded; the read-back loads none, and its TT
mean is 310.5 ps against 310.6. The shift FF hold of -2.4 ps (reported,
not judged) was read the same way: ``ing_data[98]`` into
``u_ingress/capture_data[98]``, reference register
``u_ingress/capture_data[67]``, core_clk mean 241.4 ps against the sign-off
run's 249.1 ps, since with ``scan_en`` at 1 the kit's clock gate Liberty
passes no rising edge to the gated registers. Both stand as pending row
``handoff_readback_top``.

The model sessions print the timing that each model is written from
(functional SDC without ``set_driving_cell``): the top's hold there is
-0.3 ps at SS and -0.2 ps at FF, +2.4 ps at TT; the partition's +6.4,
+7.8 and +5.7 ps. These sessions are not a check; the paths behind the
top's two negative figures were not read.

Every row of the generated pin tables (``tincal_rdu.pins.rst``, 33 rows,
and ``rdu_partition.pins.rst``, 20 rows) appears in the integration
guide's pin tables. The guide's read-back table and its other figures are
still release 1.0's; it was not changed in this run.

Two of the project's checks on the same ECO database, at commit 33aae99
(14:40 to 14:41, beside the CI run of commit cf3d833)::

  make status-eco-top-check-trunk
    614 trunk nets, 1924 leaf nets
    Trunk segments below M6: 11
    check_clock_trunk: failed          (exit code 2)
  make status-eco-top-check-tracks
    1073 of 4290 M7 tracks reserved, 1073 routing blockages on them
    2571 wire, 5073 via, 184 patch shapes on M7 tested
    Shapes on reserved M7 tracks: 0
    check_reserved_tracks: passed

The trunk figure equals that of run tincal_rdu-status-eco-1 on the first
build of the ECO and of tincal_rdu-eco-5's database. The padding,
threshold-share, fill and scan-shift checks were not run on this
database.
