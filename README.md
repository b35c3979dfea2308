# Tincal-RDU

Tincal-RDU is the exact-sum reduction unit of a training accelerator's
collective engine. It adds FP32 and BF16 elements exactly into a tile of 512
long-accumulator rows of 320 bits and rounds each row once, to nearest even,
when the tile is read out, so the result does not depend on arrival order.
It is built in ASAP7 for 1.06 GHz (943 ps at SS) as four hardened
partitions (`rdu_partition`, four lanes and eight `fakeregfile_128x64`
each) and a top (`tincal_rdu`: ingress buffer on four `fakeram_256x128`,
dispatch, four rounding units, result port and AHB-Lite registers).

![Routed partition](runs/rdu_partition_routed.png)

The design is **not signed off**. The RTL is frozen (commit 140494b), and
the outlines derived from it are in `doc/plan.rst` ("Outlines and RTL
freeze"): the partition is 113.40 x 113.40 um (12,859.56 um2) and the
block 274.536 x 329.400 um (90,432.2 um2). The partition is routed to GDS
with its views, and its sign-off run ends **SIGNOFF PASS** (27 checks, run
rdu_partition-signoff-3). The top is routed to GDS on those views (run
tincal_rdu-route-2), with the row crossings spread (DR-10) and M7 opened to
the global router over the partitions (DR-11). Its global route still ends
with 4,332 gcell edges of overflow, and its detailed route is bounded to two
passes and leaves 3,833 violations. The top's sign-off run ends **SIGNOFF
FAIL** with 19 checks passed (run tincal_rdu-signoff-1). It fails on slack
(setup -219.0 ps), electrical, clocks, static drop (8.58%), DRC, routing,
LVS shorts, equivalence at the partitions' scan inputs, structure, and the
record. Every open item is listed in `signoff/pending` with its figure and
in the run records under `runs/`.

![Routed top](runs/tincal_rdu_routed.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| BF16 elements per cycle | at least 16 | 16.0 | testbench `workload`, de8af3b |
| FP32 elements per cycle | at least 8 | 8.0 | testbench `workload`, de8af3b |
| Testbench runs on RTL | all pass | 12 of 12 at both levels | `signoff --only design,bench`, 140494b |
| Line and branch coverage | 90% | 99.6% / 99.1% (partition), in CI | rdu_partition-signoff-3, 73e85de |
| Mutants caught | 85% all, 70% control | 96.7% / 90.0% (partition); survivors listed | mutants-1, rdu_partition-signoff-3 |
| Partition setup / hold at sign-off | no violation | +8.1 ps / +5.6 ps (worst corners) | rdu_partition-signoff-3, 73e85de |
| Partition `core_clk` latency, skew | at most 595 ps, 100 ps | 239.3 ps, 43.2 ps | rdu_partition-signoff-3, 73e85de |
| Partition power, static drop | drop at most 1% | 74.9 mW, 0.931% (fed at its 21 M6 pin shapes per rail) | rdu_partition-signoff-3, 73e85de |
| Partition DRC, LVS, routing | clean | pass: deck on 36 of 144 windows, 11,807 markers in 14 rules that stock blocks break too, traced LVS | rdu_partition-signoff-3, 73e85de |
| Partition utilization | 52%, square | 51.6% of the outline at synthesis, 113.40 um side | rdu_partition-route-3, 653e9c8 |
| Block outline | 1.2:1, channels at most 12 um | 274.536 x 329.400 um, channels 10.152 and 10.260 um | tincal_rdu-route-1, 34b3017 |
| Top region fill | about half | 33.2% (strip height set by the upright buffer macros, DR-9) | tincal_rdu-route-1, 34b3017 |
| Top setup / hold, routed | no violation | -219.0 ps / -36.1 ps (SS), -29.8 ps hold (FF), flow's extraction; flat: -202.1 ps setup | tincal_rdu-route-2, d25630b |
| `core_clk` insertion, skew over both levels | at most 595 ps, 100 ps | 548.9 ps, 206.5 ps (flat, SS, extracted): skew missed | `make clock-insertion`, tincal_rdu-route-2 |
| Flat timing of the block | no violation | func SS setup -202.1 ps, hold -23.2 ps; shift hold -74.9 ps (SS) | `make flat-timing`, tincal_rdu-route-2 |
| Top global route overflow | zero | 4,332 gcell edges (was 61,456; DR-10, DR-11) | tincal_rdu-route-2, 8654f42 |
| Top detailed route | no violation | 3,833 after its two passes | tincal_rdu-route-2, d25630b |
| Cells, block | about 112,000 | 166,288 at synthesis | first-synthesis |
| SRAM macros | 36 | 36 | first-synthesis |
| SLVT share | at most 25% | partition 20.2%, top 17.9%, block 19.6% (routed) | `make vt-share`, rdu_partition-route-3 and tincal_rdu-route-2 |
| Clock trunk segments below their layers | zero | partition 8 (4.0 um of M4 jogs), top 53 | `make partition-check-trunk`, `make top-check-trunk`, route-3 and route-2 |
| Pin-dense cells without padding | zero | partition 0 of 8,849, top 0 of 17,143 (routed) | `make partition-check-padding`, `make top-check-padding` |
| Shapes on reserved M7 tracks | zero | top 1,659 (routed) | `make top-check-tracks`, tincal_rdu-route-2 |
| Scan shift through every chain | all chains | partition 4 of 4, top 17 of 17 pass | `make scan-shift-partition`, `make scan-shift-top`, routed netlists |
| No unknown control output after reset | none | none in a four-state run of the RTL | `make four-state`, 140494b |
| Sign-off runs of both levels | SIGNOFF PASS | partition SIGNOFF PASS (27 checks); top SIGNOFF FAIL (19 pass, 11 fail) | rdu_partition-signoff-3, tincal_rdu-signoff-1 |
| Top power, static drop | drop at most 2% | 346.1 mW with the partitions, 8.58% VDD / 4.70% VSS at the 14 M9 pin shapes per rail | tincal_rdu-signoff-1 |
| Top DRC, LVS, routing | clean | 232 DRC violations on 185 of 924 windows, 167 shorts, 4,300 router violations | tincal_rdu-signoff-1 |

## Running it

The test command is `make ci`, which `.ci/run` calls after
`scripts/install.sh`. It runs the reference model's tests, the sign-off
command's lock, design, bench, coverage and mutant checks on both levels,
the partition's flow through global placement with the flow and floorplan
checks and `signoff run --early`, and the top's synthesis with `signoff run
--early` on its netlist. It ends with a line `N passed, M failed`.

| Command | What it does |
| --- | --- |
| `make partition-finish`, `make partition-views` | the partition to GDS, and its LEF, Liberty (one corner a session), netlist, GDS and SPEF |
| `make partition-eco` | timing ECO on the routed partition, then its final report and GDS |
| `make top-finish` | the top to GDS on the partition's views (`top-do-STEP` restarts one step) |
| `make partition-signoff`, `make top-signoff` | the sign-off run of one level |
| `make signoff` | both levels from the RTL to GDS, both sign-off runs and every project check below |
| `make flat-timing`, `make clock-insertion` | flat timing of the block with every partition copy's parasitics, and `core_clk` insertion and skew over both levels |
| `make vt-share`, `make utilization` | SLVT share and fill of each level and top region |
| `make partition-check-trunk`, `make partition-check-padding`, `make top-check-trunk`, `make top-check-padding`, `make top-check-tracks` | the manufacturability figures |
| `make scan-shift-partition`, `make scan-shift-top`, `make four-state` | scan shift through every chain, and the four-state simulation |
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
- `runs/`: the runs table and a record of each run that decided something.
