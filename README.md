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

![Top, routed, with the status acknowledge ECO](runs/tincal_rdu-status-eco-1.png)

## Status

The block is the frozen design with the status acknowledge ECO
(`eco/status_ack.patch` on the RTL and testbench,
`flow/tincal_rdu/eco_status.tcl` on the layout). It is **not signed off**:
the top's clock trunk check misses, with 11 segments below M6 against
zero (`make status-eco-top-check-trunk` on the database that the
sign-off command passed, run make-handoff-1), and the specification
requires that figure to be zero in the final database. The hand-off
read-back (`make handoff-check`) misses its 1 ps tolerance at one corner
of each level, so it fails too.

- Sign-off command: it gives **SIGNOFF PASS rdu_partition** (run
  rdu_partition-signoff-6) and **SIGNOFF PASS tincal_rdu** on the ECO's
  final database (run tincal_rdu-signoff-21,
  `signoff/tincal_rdu_eco.toml`). Its verdict on the frozen top that the
  ECO starts from is SIGNOFF PASS too (runs tincal_rdu-signoff-18 and
  -19).
- Hand-off: `make handoff` wrote the views of both levels from the
  databases that those runs judged, and `make handoff-check` read them
  back (run make-handoff-1). The abstracts' pins match the layouts' shape
  for shape, the models and netlists have the abstracts' pins, the GDS and
  SDC files are the ones that the sign-off runs read, and 0 of the top
  abstract's 2,751 M7 shapes reach into the 1,073 reserved tracks.
  Functional timing reads back within 1 ps of the sign-off runs except at
  two corners: the top's TT setup is 1.1 ps off and the partition's FF
  setup 1.3 ps off (see "Open items").
- Function: with the ECO, `STATUS[1]`, `EVENTS` and `ERRORS` read 0 after
  a fabric reset until the first copy taken after the release, at most
  12 `fab_clk` cycles later. The patched RTL passes the testbench, the
  coverage and mutant bars (run tincal_rdu-signoff-21) and the four-state
  run (run tincal_rdu-status-eco-1); the ECO's final netlist passes the
  bench (gatesim group of run tincal_rdu-signoff-21).
- The database that the command passed was rebuilt from the committed
  files (runs make-signoff-5 and -6): the frozen top's databases came out
  byte for byte, and the sign-off figures equal the first build's. On it, flat
  timing and `core_clk` insertion and skew over both levels pass (486.1
  ps and 89.4 ps against 595 ps and 100 ps; run make-signoff-6), the
  layout has no shape on the reserved M7 tracks, and the trunk check
  reads 11 (run make-handoff-1). The padding, threshold-share, fill and
  scan-shift checks were run on the first build of the same ECO (run
  tincal_rdu-status-eco-1), not on the rebuild.
- Open: 11 clock trunk segments of the top below M6, the top's region
  fill, the hand-off read-back (top 1.1 ps, partition 1.3 ps), the
  test-mode reset pulse (DR-13) and the surviving mutants (see "Open
  items").

Release 1.0 (tag `v1.0`) was the hand-off of the best routed databases of
both levels before the sign-off command passed the top;
`doc/release-1.0.rst` gives its state.

## Targets and results

The partition's figures come from the release run make-signoff-2 at
commit e6661bf (run rdu_partition-signoff-6 and the partition steps; the
partition has not changed since); the top's and the block's from the
database of run tincal_rdu-route-14 with the ECO of run tincal_rdu-eco-5
(commit 16d2e5b; the ECO of run tincal_rdu-eco-4 with the clock balance
and scan sessions), its sign-off runs and the project's checks on it, each
named in the last column; the hand-off views and their read-back are of
the partition's database and the status acknowledge ECO's (run
make-handoff-1). On the status acknowledge ECO's database, the project's
checks (run tincal_rdu-status-eco-1) and its sign-off run
(tincal_rdu-signoff-21) read the same figures as on tincal_rdu-eco-5's.
Bold marks a miss.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| BF16 elements per cycle | at least 16 | 16.0 | testbench `workload`, rdu_partition-signoff-6 |
| FP32 elements per cycle | at least 8 | 8.0 | testbench `workload`, rdu_partition-signoff-6 |
| Testbench runs on RTL | all pass | 12 of 12 and 2 extra (`readout_rate`, `readout_reset`) at the top; with the ECO patch 12 of 12 and 3 extra (`fab_reset_status` too) | rdu_partition-signoff-6, tincal_rdu-signoff-4 (RTL and bench unchanged since), CI run of commit 11eeb56 (ECO) |
| Status copies after a fabric reset | 0 until a copy at most 12 `fab_clk` cycles later | RTL with the ECO patch: first copy 9 cycles after the release at most, `BUSY` 0 in 30 of 30 reads; the frozen RTL in `rtl/` fails it (139 errors); the ECO's final netlist: bench passes (gatesim group) | `fab_reset_status` in status-eco-rtl-1 (commit 311f178); tincal_rdu-signoff-21 (95f1586) |
| Line and branch coverage | 90% | partition 99.6% / 99.1%, top 99.8% / 99.6% | rdu_partition-signoff-6, tincal_rdu-signoff-4 (RTL and bench unchanged since) |
| Mutants caught | 85% all, 70% control | partition 96.7% / 90.0%, top 100% / 95.0%; survivors listed | rdu_partition-signoff-6, tincal_rdu-signoff-4 (RTL and bench unchanged since) |
| Partition sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | rdu_partition-signoff-6 |
| Partition setup / hold | no violation | +15.4 ps (SS) / +5.7 ps (FF) | rdu_partition-signoff-6 |
| Partition `core_clk` latency, skew, port skew | at most 595 ps, 100 ps, 47.15 ps | 238.8 ps, 43.3 ps, 21.7 ps (clock slew 33.9 ps) | rdu_partition-signoff-6 |
| Partition power, static drop | drop at most 1% | 74.8 mW, 0.931% | rdu_partition-signoff-6 |
| Partition DRC, LVS, routing | clean | pass (0 violations; 11,739 markers of the deck in rules that stock blocks break too), 0 router violations | rdu_partition-signoff-6 |
| Partition trunk segments below M5, pin-dense cells without padding | zero | 0, 0 of 8,849 | make-signoff-2, e6661bf |
| Partition outline | 113.40 x 113.40 um | 113.40 x 113.40 um | rdu_partition-signoff-6 |
| Block outline | 274.536 x 329.400 um | 274.536 x 329.400 um | tincal_rdu-signoff-15 (goals pass) |
| Top global route overflow | zero | 0 gcell edges | tincal_rdu-route-14, e4f5a55 |
| Top detailed route | no violation | 0 violations at the end of the router's passes; 0 after the ECO's routed step | tincal_rdu-route-14 (e4f5a55), tincal_rdu-eco-4 |
| Top sign-off command | SIGNOFF PASS | SIGNOFF PASS, 31 checks, on the status acknowledge ECO's final database; the frozen top: SIGNOFF PASS, 30 checks, recorded | tincal_rdu-signoff-21 (95f1586, database of make-signoff-6); tincal_rdu-signoff-18 and -19 (`--record`), on route-14 with the ECO of tincal_rdu-eco-5 (16d2e5b) |
| Top setup / hold | no violation | +7.2 ps (func SS) / +3.8 ps (func and shift FF) | tincal_rdu-signoff-18 (16d2e5b) |
| Flat timing of the block | no violation | func SS setup +7.2 ps, func FF hold +3.8 ps, shift SS hold +8.3 ps, shift FF hold +2.6 ps | `make flat-timing` on the database of tincal_rdu-eco-5 (16d2e5b) |
| `core_clk` insertion, skew over both levels | at most 595 ps, 100 ps | 486.1 ps, 89.4 ps (flat, SS, extracted; 113.7 ps before the clock balance) | `make clock-insertion` on the database of tincal_rdu-eco-5 (16d2e5b) |
| Top clock slew, port skew | 60 ps, 47.15 ps | 51.5 ps (TT), 41.5 ps (SS) | tincal_rdu-signoff-18 (16d2e5b) |
| Top power, static drop | drop at most 2% | 351.0 mW with the partitions, VDD 1.534%, VSS 1.305% | tincal_rdu-signoff-18 (16d2e5b) |
| Top DRC, LVS, routing | clean | pass (deck: 0 violations, markers only in rules that stock blocks break too), LVS and routing pass | tincal_rdu-signoff-18 (16d2e5b) |
| Top slew and load | within the Liberty limits | 0 pins over (worst slew 0.317 ns at SS against 0.32 ns), 0 over the load limit | tincal_rdu-signoff-18 (16d2e5b) |
| Top region fill | about half | strip 23.7%, column 43.3% of the free area (DR-9) | `make utilization` on the database of tincal_rdu-eco-5 |
| Cells, block | about 112,000 placed | 185,536 standard cells placed over both levels | `make vt-share` on the database of tincal_rdu-eco-5 |
| SRAM macros | 36 | 36 | tincal_rdu-signoff-18 |
| SLVT share | at most 25% | partition 20.2%, top 17.2%, block 19.4% | `make vt-share` on the database of tincal_rdu-eco-5 |
| Clock trunk segments below their layers | zero | partition 0, top **11** | `make partition-check-trunk` (make-signoff-2), `make top-check-trunk` on the database of tincal_rdu-eco-5, `make status-eco-top-check-trunk` on the status acknowledge ECO's (make-handoff-1) |
| Pin-dense cells without padding | zero | partition 0 of 8,849, top 0 of 18,480 | `make partition-check-padding` (make-signoff-2), `make top-check-padding` on the database of tincal_rdu-eco-5 |
| Shapes on reserved M7 tracks | zero | top 0 in the layout; in the abstract, 0 of 2,751 M7 shapes reach into the 1,073 reserved tracks | `make status-eco-top-check-tracks` and `make handoff-check` on the status acknowledge ECO's database (make-handoff-1, 8433700) |
| Scan shift through every chain | all chains | partition 4 of 4, top 17 of 17 pass | `make scan-shift-partition` (make-signoff-2), `make scan-shift-top` on the netlist of tincal_rdu-eco-5 |
| No unknown control output after reset | none | none in a four-state run of the RTL | `make four-state` at commit a0c6f70 (RTL unchanged since the release) |
| Hand-off views read back | within 1 ps of sign-off | top: func SS and FF within 0.1 ps, func TT setup **1.1 ps** off (110.5 against 109.5 ps; hold 0.9 ps); partition: func SS and TT within 0.4 ps, func FF setup **1.3 ps** off (238.5 against 239.8 ps) | `make handoff` (ff7a24e) and `make handoff-check` (8433700) on the databases of rdu_partition-signoff-6 and tincal_rdu-signoff-21 (make-handoff-1) |

## Open items

Each miss below has its row in `signoff/pending` with the same figure.

| Miss | Best figure | Cause | Attempts |
| --- | --- | --- | --- |
| Top clock trunk below M6 | 11 segments (databases of tincal_rdu-eco-4 and -eco-5; 24 in the release) | short jogs at pins of clock buffers and gates, in the pin windows of nearby trunk pins where the lower layers are open | guides on M6 and M7 only (route-2: 53); trunks routed alone with the layers below M6 blocked outside their pins, kept as fixed wires (route-8: 30, route-11 and route-12: 24); narrower pin windows (trial-3: at 0.3 um the trunk pass stopped converging at 37 violations; at 0.5 um 23 segments, the same jogs); with the gates cloned, 8 (route-13) and 10 in route-14's trunk pass, 11 after its ECO |
| Top region fill | strip 23.7%, column 43.3% against about half (databases of tincal_rdu-eco-4 and -eco-5) | the upright buffer macros set the strip's height (DR-9) | rounding units in fences sized at half fill (route-6 on: 0.49 and 0.50 inside them); the strip's height stays set by the macros |
| Top hand-off read-back | func TT setup 1.1 ps off (110.5 against 109.5 ps; run make-handoff-1); shift FF hold -2.4 ps against +3.8 ps, reported and not judged | the input budgets' reference register: the budget script takes the register nearest the mean clock arrival and leaves the macros' clock pins out of the mean only where a database is loaded; the read-back reads the views without one, so its TT mean is 310.5 ps against 310.6 and its reference is `u_ingress/u_queue/collect_data[62]` (late clock 330.8 ps) instead of a register of partition 3's rounding unit (331.9 ps); the worst path is otherwise the same within 0.1 ps; in shift mode the gated registers leave the read-back's mean (241.4 ps against 249.1 at FF), which moves the reference of `ing_data[98]`'s hold | none: the sign-off figures stand |
| Partition hand-off read-back | func FF setup 1.3 ps off | the kit's clock gate Liberty carries the condition `(ENA) + (!ENA * SE)` | none more: the sign-off figure stands |
| Test-mode reset | hold `core_rst_n` for two `core_clk` edges | a one-edge pulse lets a partition send one more row (DR-13) | documented for the tester |
| Mutant survivors | listed with their status in run mutants-1 | each named there; survivor 97 of the top's draw is reached by no test | the bars pass (partition 96.7%, top 100%) |

## Running it

The test command is `make ci`, which `.ci/run` calls after
`scripts/install.sh`. It runs the reference model's tests, the sign-off
command's lock, design, bench, coverage and mutant checks on both levels
and on the ECO's patched copy,
the partition's flow through global placement with the flow and floorplan
checks and `signoff run --early`, and the top's synthesis with `signoff run
--early` on its netlist. It ends with a line `ci: N passed, M failed`.

| Command | What it does |
| --- | --- |
| `make signoff` | both levels from the RTL to GDS, the status acknowledge ECO, the sign-off runs of the partition, the frozen top and the ECO, and every project check below on the ECO's results, each step's verdict in `build/signoff_steps` |
| `make partition-finish`, `make partition-views` | the partition to GDS, and its LEF, Liberty (one corner a session), netlist, GDS and SPEF for the top |
| `make partition-eco` | timing ECO on the routed partition, then its final report and GDS |
| `make top-finish` | the top to GDS on the partition's views, with the timing ECO between the route and the final report (`top-do-STEP` restarts one step) |
| `TOP_GATE_CLONE_SPAN`, `TOP_INPUT_REGISTER_MARGIN`, `TOP_LEAF_SLEW_TARGET`, `TOP_CLOCK_TRIM`, `TRUNK_PIN_MARGIN` | top flow options (`flow/tincal_rdu/config.mk`): clock gates cloned by the spread of their registers (25 um, on since run tincal_rdu-route-13; trial tincal_rdu-trial-2), the ingress and result input registers delayed to the top's mean arrival less 10 ps (on since route-13), registers of a long ungated clock leaf moved to a nearby leaf (60 ps, on since route-13), the clock tails brought towards the mean (off; run tincal_rdu-trial-4 moved the latest later), and the trunk pass's pin windows (0.8 um; run tincal_rdu-trial-3) |
| `make top-status-eco` | the status acknowledge ECO: `top-status-eco-source` patches a copy of the RTL and testbench with `eco/status_ack.patch` in `build/eco_status/source`, `top-status-eco-synth` synthesizes it, and `top-status-eco-layout` swaps the gate in the frozen top's final database (flow variant `eco_status`) and writes its final report and GDS |
| `make top-status-eco-signoff`, `make status-eco-CHECK` | the ECO's sign-off run (`signoff/tincal_rdu_eco.toml`), and a project check on the ECO's database, netlist or RTL, such as `status-eco-flat-timing` or `status-eco-four-state` |
| `make top-eco` | the top's timing ECO alone on its routed database (threshold swaps that move no cell and no wire, `flow/tincal_rdu/eco_vt.tcl`), then its final report and GDS |
| `make top-eco-reroute` | a trial ECO that routes every signal net again (run tincal_rdu-eco-1 made timing worse; not part of `make signoff`) |
| `make top-route-trial`, `make top-finish-trial` | the top's trial route from its clock tree, with the global route's congestion allowed, then its GDS |
| `make top-grt-pdn-trial` | a global-route trial of a changed power grid on the top's clock-tree database (a trial; its database feeds no step) |
| `make partition-signoff`, `make top-signoff` | the sign-off run of one level |
| `make flat-timing`, `make clock-insertion` | flat timing of the block with every partition copy's parasitics (the worst endpoints and path of each session beside its report, `build/checks/flat/MODE_CORNER.paths`), and `core_clk` insertion and skew over both levels |
| `make vt-share`, `make utilization` | SLVT share and fill of each level and top region |
| `make partition-check-trunk`, `make partition-check-padding`, `make top-check-trunk`, `make top-check-padding`, `make top-check-tracks` | the manufacturability figures |
| `make scan-shift-partition`, `make scan-shift-top`, `make four-state` | scan shift through every chain, and the four-state simulation |
| `make handoff`, `make handoff-check` | the hand-off views of the partition and of the top after the ECO in `build/handoff`, and their read-back against the sign-off runs |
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
