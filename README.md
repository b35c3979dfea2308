# Tincal-RDU

Tincal-RDU is the exact-sum reduction unit of a training accelerator's
collective engine. It adds FP32 and BF16 elements exactly into a tile of 512
long-accumulator rows of 320 bits and rounds each row once, to nearest even,
when the tile is read out, so the result does not depend on arrival order.
It is built in ASAP7 for 1.06 GHz (943 ps at SS) as four hardened
partitions (`rdu_partition`, four lanes and eight `fakeregfile_128x64`
each) and a top (`tincal_rdu`: ingress buffer on four `fakeram_256x128`,
dispatch, four rounding units with a capture stage each, result port and
AHB-Lite registers).

![Top, routed](runs/tincal_rdu_routed.png)

## Status

Release 1.0 (tag `v1.0`) is the hand-off of the best routed databases of
both levels. The design is **not signed off**: the partition passes
sign-off, the top ends SIGNOFF OPEN. Every figure below comes from the
release run make-signoff-2: `make signoff` from an empty build folder in a
fresh clone at commit e6661bf (record `runs/make-signoff-2.rst`). The run
was made in two stretches in the same build folder, because this machine
routes at half the pace of the earlier one: it was stopped in the top's
detailed route and carried on from the saved global route with the same
make targets. The commits after e6661bf up to the tag change records,
documents, the pending list's wording, the flat timing report's path lists
and two flow options that are off by default, so `make signoff` at the tag
runs the same flow.

- The partition `rdu_partition` is signed off: **SIGNOFF PASS**, 29
  checks, in run rdu_partition-signoff-6 of the release run, with the same
  figures to the last digit as run rdu_partition-signoff-5 of
  make-signoff-1; its trunk, padding and scan shift checks pass.
- The top `tincal_rdu` is built by the flow from its RTL to GDS on the
  partition's views (run tincal_rdu-route-12): zero global-route overflow,
  a detailed route converged to zero violations, then the threshold-swap
  ECO on the routed database (setup from -23.5 ps to +3.3 ps). Its sign-off
  run tincal_rdu-signoff-10 ends **SIGNOFF OPEN (not signed off)**: 27
  checks pass, among them slack, DRC, LVS, routing, static drop and
  equivalence; open are clocks (clock slew 128.7 ps against 60 ps),
  electrical (57 pins over the slew limit) and record (no row for a level
  that does not pass). The run repeats the figures of runs
  tincal_rdu-route-11, tincal_rdu-eco-2 and tincal_rdu-signoff-9.
- The project's own checks in the same run: flat timing of the block fails
  on functional setup at SS (-11.1 ps, 6 endpoints, all input budgets into
  the ingress capture registers), `core_clk` skew over both levels is
  153.4 ps against 100 ps, and 24 clock trunk segments of the top lie below
  M6; Vt share, padding, reserved tracks, scan shift and the four-state run
  pass.
- Each miss is listed with its best figure, its cause and the attempts
  made in `signoff/pending` and under "Open items" below.
  `signoff run --release` was not run, since the top does not pass.

After the release, run tincal_rdu-route-13 (record
`runs/tincal_rdu-route-13.rst`, picture `runs/tincal_rdu-route-13.png`)
built both levels again in a working build folder with three clock options
of the top on (gate cloning, the input registers at the mean, the long
leaf's registers moved; commit a699841). The partition repeated its
sign-off to the last digit. The top's clock slew came within the limit
(48.9 ps at TT), its slew misses fell from 57 to 24 pins, clock skew over
both levels from 153.4 to 116.1 ps and trunk segments from 24 to 8; but its
sign-off run tincal_rdu-signoff-11 ends SIGNOFF FAIL, because three clock
gate copies placed on another copy's point were left without a clock by
the tree builder (six registers unclocked, gate-level runs wrong), the
detailed route ended with 2 violations at partition 0's edge and one open
net, and flat timing still misses (-14.1 ps).

Run tincal_rdu-route-14 (record `runs/tincal_rdu-route-14.rst`, commit
e4f5a55) built the top again with the three options on, which is now the
flow's default (`make ... TOP_GATE_CLONE_SPAN=0 TOP_INPUT_REGISTER_MARGIN=
TOP_LEAF_SLEW_TARGET=` gives the release's flow). Three causes found on
route-13's database are fixed in it: the copies' placement (each on a point
no other clock sink holds); the port budgets' reference register, which
the flow chose once on placement wires and kept, 43 ps before the mean
arrival at FF on the routed wires, so that hold repair put up to 206 ps of
delay cells on the ingress inputs (the tree step, the global route's
repair and the ECO now choose it again on their own wires); and the ECO's
delay-cell swaps, which are now checked against the routed contacts of
each pin (the open net). Its global route ended without overflow, the
detailed route converged to 0 violations (so the new repair step between
routing and fillers did nothing), trunk segments below M6 read 10 in the
trunk pass, and the ECO left func setup +5.0 ps at SS, func hold -3.6 ps
and shift hold -7.8 ps at FF in the flow's session. Its sign-off run
tincal_rdu-signoff-12 ends SIGNOFF FAIL with 24 checks passed, among them
structure, crossings, equiv, rtl, gatesim, lvs, power and ir, and with the
clock check's every item passing (its pending row is removed, as the
command asks); still failing there: func hold at FF -0.3 ps on one
endpoint (`u_ingress/u_queue/read_op[0]` to a header register's SI), shift
hold at FF -2.2 ps (`scan_in[4]` to partition 1's `scan_in[0]`, 2
endpoints), one M2 corner-to-corner spacing at (214.88, 243.37) between a
clock net with a non-default rule and a signal net (routing and drc), and
electrical open with 22 slew pins at SS (3 at TT and FF, worst 0.363 ns).
Flat timing, clock insertion and the manufacturability checks were not
run on this database. The figures below stay the release's.

## Targets and results

Figures come from the release run make-signoff-2 at commit e6661bf: the
partition's from run rdu_partition-signoff-6 and the partition steps, the
top's from run tincal_rdu-route-12 with its ECO, its sign-off run
tincal_rdu-signoff-10 and the block's checks in the same run; the hand-off
read-back is of the views built from those databases. Bold marks a miss.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| BF16 elements per cycle | at least 16 | 16.0 | testbench `workload`, rdu_partition-signoff-6 |
| FP32 elements per cycle | at least 8 | 8.0 | testbench `workload`, rdu_partition-signoff-6 |
| Testbench runs on RTL | all pass | 12 of 12 and 2 extra (`readout_rate`, `readout_reset`) at the top | rdu_partition-signoff-6, tincal_rdu-signoff-4 (RTL and bench unchanged since) |
| Line and branch coverage | 90% | partition 99.6% / 99.1%, top 99.8% / 99.6% | rdu_partition-signoff-6, tincal_rdu-signoff-4 (RTL and bench unchanged since) |
| Mutants caught | 85% all, 70% control | partition 96.7% / 90.0%, top 100% / 95.0%; survivors listed | rdu_partition-signoff-6, tincal_rdu-signoff-4 (RTL and bench unchanged since) |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | rdu_partition-signoff-6 |
| Partition setup / hold | no violation | +15.4 ps (SS) / +5.7 ps (FF) | rdu_partition-signoff-6 |
| Partition `core_clk` latency, skew, port skew | at most 595 ps, 100 ps, 47.15 ps | 238.8 ps, 43.3 ps, 21.7 ps (clock slew 33.9 ps) | rdu_partition-signoff-6 |
| Partition power, static drop | drop at most 1% | 74.8 mW, 0.931% | rdu_partition-signoff-6 |
| Partition DRC, LVS, routing | clean | pass (0 violations; 11,739 markers of the deck in rules that stock blocks break too), 0 router violations | rdu_partition-signoff-6 |
| Partition trunk segments below M5, pin-dense cells without padding | zero | 0, 0 of 8,849 | make-signoff-2, e6661bf |
| Partition outline | 113.40 x 113.40 um | 113.40 x 113.40 um | rdu_partition-signoff-6 |
| Block outline | 274.536 x 329.400 um | 274.536 x 329.400 um | tincal_rdu-signoff-10 (goals pass) |
| Top global route overflow | zero | 0 gcell edges, after a few congestion iterations | tincal_rdu-route-12 (make-signoff-2) |
| Top detailed route | no violation | 0 violations at the end of the router's passes | tincal_rdu-route-12 (make-signoff-2) |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, not signed off: 27 pass; open: clocks, electrical, record (each miss in `signoff/pending`) | tincal_rdu-signoff-10 (make-signoff-2) |
| Top setup / hold | no violation | +3.3 ps (func SS) / +1.0 ps (func FF); shift mode passes | tincal_rdu-signoff-10 (make-signoff-2) |
| Flat timing of the block | no violation | func SS setup **-11.1 ps** (6 endpoints, TNS -34.6 ps); func FF hold +1.0 ps; shift SS and FF pass | `make flat-timing`, make-signoff-2 |
| `core_clk` insertion, skew over both levels | at most 595 ps, 100 ps | 555.6 ps, **153.4 ps** (flat, SS, extracted) | `make clock-insertion`, make-signoff-2 |
| Top clock slew, port skew | 60 ps, 47.15 ps | **128.7 ps** (TT, 776 of 10,609 pins), 43.9 ps (SS) | tincal_rdu-signoff-10 (make-signoff-2) |
| Top power, static drop | drop at most 2% | 347.1 mW with the partitions, VDD 1.534%, VSS 1.305% | tincal_rdu-signoff-10 (make-signoff-2) |
| Top DRC, LVS, routing | clean | pass (deck; markers only in rules that stock blocks break too), LVS and routing pass | tincal_rdu-signoff-10 (make-signoff-2) |
| Top slew and load | within the Liberty limits | **57 pins** over 0.32 ns at SS (41 TT, 42 FF; worst 0.367 ns SS, 0.385 ns FF), 0 over the load limit | tincal_rdu-signoff-10 (make-signoff-2) |
| Top region fill | about half | strip 24.3%, column 41.3% of the free area (DR-9) | `make utilization`, make-signoff-2 |
| Cells, block | about 112,000 placed | 186,688 standard cells placed over both levels | `make vt-share`, make-signoff-2 |
| SRAM macros | 36 | 36 | tincal_rdu-signoff-10 (make-signoff-2) |
| SLVT share | at most 25% | partition 20.2%, top 15.6%, block 19.0% | `make vt-share`, make-signoff-2 |
| Clock trunk segments below their layers | zero | partition 0, top **24** | `make partition-check-trunk` (make-signoff-2), `make top-check-trunk` (make-signoff-2) |
| Pin-dense cells without padding | zero | partition 0 of 8,849, top 0 of 18,480 | `make partition-check-padding` (make-signoff-2), `make top-check-padding` (make-signoff-2) |
| Shapes on reserved M7 tracks | zero | top 0 in the layout, 0 of 2,346 in the abstract | `make top-check-tracks` (make-signoff-2), `make handoff-check` (make-signoff-2's databases) |
| Scan shift through every chain | all chains | partition 4 of 4, top 17 of 17 pass | `make scan-shift-partition` (make-signoff-2), `make scan-shift-top` (make-signoff-2) |
| No unknown control output after reset | none | none in a four-state run of the RTL | `make four-state`, make-signoff-2 |
| Hand-off views read back | within 1 ps of sign-off | top within 0.9 ps at every corner; partition func FF setup **1.3 ps** off | `make handoff` and `make handoff-check` on the databases of make-signoff-2 |

## Open items

Each miss below has its row in `signoff/pending` with the same figure.

| Miss | Best figure | Cause | Attempts |
| --- | --- | --- | --- |
| Top clock slew | 128.7 ps at TT against 60 ps, 776 of 10,609 clock pins | the header array's gated registers hang directly on their clock gates, whose registers spread up to 145 um apart, and the core reset synchronizer's two registers on a long leaf of the tree | gates sized to 60 ps at SS (route-11); trees below the gated nets whose flops spread over more than 35 um (route-9, route-10: about 5,300 more hold buffers and global-route overflow over partition 1); gates cloned, one copy for each group of registers within 25 um, and gates moved to their registers (trial-2: clock pins over the limit's estimate 942 to 8 at global route, zero overflow, 84 hold buffers at the tree step against 244; routed with the other clock options in route-13: 48.9 ps at TT, within the limit, but three copies left unclocked by the tree builder, the route 2 violations short of clean; the copies' placement fixed, not yet routed; the options stay off) |
| Top slew | 57 pins over 0.32 ns at SS (41 TT, 42 FF), worst 0.367 ns | nets that need buffers: a 186 um two-pin net, the queue's 51-load net, and the lower partitions' rows into the rounding units' capture registers after their M7 crossing | repair at a slew margin of 40% on global-route wires (route-11: 126 to 62 pins); SLVT drivers by ECO (eco-2: 62 to 57); buffering with a new route of every signal net (eco-1, made timing worse); with the clock options on, 24 pins (route-13, a database that fails elsewhere) |
| Flat timing | func setup -11.1 ps at SS, 6 endpoints | all six are input budgets of `ing_data` into the ingress capture registers: the budget counts from the register clock pin nearest the mean arrival over every register, 409.0 ps at the top's sign-off but 452.8 ps in flat timing with the partitions' registers, and the capture registers are clocked at 373.1 ps behind an input path of 200 ps (a 75.8 ps hold buffer and two wire buffers); the flow aligns port registers with the top's own mean only | the partitions' own clock latency given to the tree (route-3 on); SLVT swaps on every path under 5 ps by the ECO (eco-2: -23.8 to -11.1); repairs with new buffers and a new route of every signal net (eco-1, made timing worse); input registers delayed to the top's mean less 10 ps, which now lies within 3 ps of the mean over both levels (route-13: -14.1 ps on 10 endpoints, the same budgets, so the input paths themselves are long) |
| `core_clk` skew over both levels | 153.4 ps against 100 ps (insertion 555.6 ps) | the header array's `row_selected` registers behind its select clock gate are the latest sinks, result FIFO registers the earliest | partition clock pins balanced to the partitions' own latency (route-3 on); trees below the gated nets (route-9, route-10); gates sized to 60 ps (route-11); gate cloning with the other clock options (route-13: 116.1 ps, insertion 501.7 ps, in a database that fails elsewhere); the earliest and latest top registers brought towards the mean (trial-4: the latest came later) |
| Top clock trunk below M6 | 24 segments | short jogs at pins of clock buffers and gates, in the pin windows of nearby trunk pins where the lower layers are open | guides on M6 and M7 only (route-2: 53); trunks routed alone with the layers below M6 blocked outside their pins, kept as fixed wires (route-8: 30, route-11 and route-12: 24); narrower pin windows (trial-3: at 0.3 um the trunk pass stopped converging at 37 violations; at 0.5 um 23 segments, the same jogs); with the gates cloned, 8 (route-13) |
| Top region fill | strip 24.3%, column 41.3% against about half | the upright buffer macros set the strip's height (DR-9) | rounding units in fences sized at half fill (route-6 on: 0.49 and 0.50 inside them); the strip's height stays set by the macros |
| Partition hand-off read-back | func FF setup 1.3 ps off | the kit's clock gate Liberty carries the condition `(ENA) + (!ENA * SE)` | none more: the sign-off figure stands |
| Test-mode reset | hold `core_rst_n` for two `core_clk` edges | a one-edge pulse lets a partition send one more row (DR-13) | documented for the tester |
| Mutant survivors | listed with their status in run mutants-1 | each named there; survivor 97 of the top's draw is reached by no test | the bars pass (partition 96.7%, top 100%) |

## Running it

The test command is `make ci`, which `.ci/run` calls after
`scripts/install.sh`. It runs the reference model's tests, the sign-off
command's lock, design, bench, coverage and mutant checks on both levels,
the partition's flow through global placement with the flow and floorplan
checks and `signoff run --early`, and the top's synthesis with `signoff run
--early` on its netlist. It ends with a line `ci: N passed, M failed`.

| Command | What it does |
| --- | --- |
| `make signoff` | both levels from the RTL to GDS, both sign-off runs and every project check below, each step's verdict in `build/signoff_steps` |
| `make partition-finish`, `make partition-views` | the partition to GDS, and its LEF, Liberty (one corner a session), netlist, GDS and SPEF for the top |
| `make partition-eco` | timing ECO on the routed partition, then its final report and GDS |
| `make top-finish` | the top to GDS on the partition's views, with the timing ECO between the route and the final report (`top-do-STEP` restarts one step) |
| `TOP_GATE_CLONE_SPAN`, `TOP_INPUT_REGISTER_MARGIN`, `TOP_LEAF_SLEW_TARGET`, `TOP_CLOCK_TRIM`, `TRUNK_PIN_MARGIN` | top flow options (`flow/tincal_rdu/config.mk`): clock gates cloned by the spread of their registers (25 um, on since run tincal_rdu-route-13; trial tincal_rdu-trial-2), the ingress and result input registers delayed to the top's mean arrival less 10 ps (on since route-13), registers of a long ungated clock leaf moved to a nearby leaf (60 ps, on since route-13), the clock tails brought towards the mean (off; run tincal_rdu-trial-4 moved the latest later), and the trunk pass's pin windows (0.8 um; run tincal_rdu-trial-3) |
| `make top-eco` | the top's timing ECO alone on its routed database (threshold swaps that move no cell and no wire, `flow/tincal_rdu/eco_vt.tcl`), then its final report and GDS |
| `make top-eco-reroute` | a trial ECO that routes every signal net again (run tincal_rdu-eco-1 made timing worse; not part of `make signoff`) |
| `make top-route-trial`, `make top-finish-trial` | the top's trial route from its clock tree, with the global route's congestion allowed, then its GDS |
| `make top-grt-pdn-trial` | a global-route trial of a changed power grid on the top's clock-tree database (a trial; its database feeds no step) |
| `make partition-signoff`, `make top-signoff` | the sign-off run of one level |
| `make flat-timing`, `make clock-insertion` | flat timing of the block with every partition copy's parasitics (the worst endpoints and path of each session beside its report, `build/checks/flat/MODE_CORNER.paths`), and `core_clk` insertion and skew over both levels |
| `make vt-share`, `make utilization` | SLVT share and fill of each level and top region |
| `make partition-check-trunk`, `make partition-check-padding`, `make top-check-trunk`, `make top-check-padding`, `make top-check-tracks` | the manufacturability figures |
| `make scan-shift-partition`, `make scan-shift-top`, `make four-state` | scan shift through every chain, and the four-state simulation |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff`, and their read-back against the sign-off runs |
| `make ci` | the checks above |

Builds go to `build/`, which may be a link to a cache folder. Every result
is rebuilt from the committed files.

## Tools

The project needs, as installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make and ImageMagick (for the pictures).
`scripts/install.sh` installs the Debian packages and stops when an EDA tool
is missing.

## Documents

- `doc/plan.rst`: the plan, with the derivations, floorplan and clocking.
- `doc/interface.rst`: ports, registers and every case where requests meet.
- `doc/design_review.rst`: the review table and the run that covers each
  finding.
- `doc/integration.rst`: the integration guide for the chip team.
- `doc/release-1.0.rst`: the release notes of 1.0.
- `runs/`: the runs table and a record of each run that decided something.
