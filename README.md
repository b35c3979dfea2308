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

The design is **not signed off**, and release 1.0 is not made (no `v1.0`
tag).

- The partition is signed off: **SIGNOFF PASS**, 29 checks, in run
  rdu_partition-signoff-5 of `make signoff` from an empty build folder at
  commit 7223dbb (record `runs/make-signoff-1.rst`), and its trunk,
  padding and scan shift checks pass in the same run. Its inputs have not
  changed since; rebuilt from its RTL on a new machine (run
  tincal_rdu-route-7) it gave the same sign-off figures.
- The top is built by the flow from its RTL to GDS (run
  tincal_rdu-route-11, flow inputs of commit cd041e5, on the partition's
  views): its global route ends with zero overflow and its detailed route
  converges to zero violations. Against run tincal_rdu-route-8 it buffers
  the test_mode net, repairs slew on the global route's wires with a wider
  margin, times the core reset release for hold in the flow, and sizes the
  header array's clock gates to 60 ps. Its final report reads setup -23.5
  ps at SS and hold +1.0 ps at FF on extracted wires.
- Its sign-off run, tincal_rdu-signoff-6 (pending list of commit 91a5267),
  ends **SIGNOFF FAIL (not signed off)**: 26 checks pass, among them DRC,
  LVS, routing, static drop (1.534%) and equivalence; slack fails because
  the pending row of the shift-mode removal miss names no miss any more
  (the miss is closed), and clocks, electrical and record stay open. The
  misses: setup -23.5 ps at SS (12 endpoints), shift-mode hold -2.0 ps at FF
  (1), 62 pins over the slew limit (worst 0.374 ns; 126 and 0.639 ns
  before), clock slew 128.7 ps against 60 ps and port skew 48.2 ps against
  47.15 ps. With the pending list brought up to date, a run of the slack
  check alone (tincal_rdu-signoff-7) reads it as open rather than failed;
  a whole sign-off run on that list has not been made.
- Trees below the header array's clock gates (runs tincal_rdu-route-9
  and -10) made the global route overflow over partition 1, so the gates
  still drive their flops directly. The top's timing ECO stage (`make
  top-eco`) exists as a trial: on route-8's database it made timing worse
  (run tincal_rdu-eco-1), so `make signoff` leaves it out.
- The project's own checks of the routed top (run tincal_rdu-route-11):
  flat timing fails (func SS setup -23.8 ps, shift FF hold -3.1 ps),
  `core_clk` skew over both levels is 153.4 ps against 100 ps (insertion
  555.6 ps), 24 clock trunk segments lie below M6, and padding, reserved
  tracks, SLVT share, scan shift and the four-state run pass.
- The release run (`make signoff` from an empty build folder at one
  commit) has not been repeated with the top built to GDS.

Every open item is listed with its figure in `signoff/pending`, and each
run has a record under `runs/`.

## Targets and results

Figures of the partition come from `make signoff` (run make-signoff-1,
commit 7223dbb). Figures of the top come from run tincal_rdu-route-11
(flow inputs of commit cd041e5) and its sign-off run tincal_rdu-signoff-6;
the hand-off read-back is of run tincal_rdu-route-8's views.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| BF16 elements per cycle | at least 16 | 16.0 | testbench `workload` in rdu_partition-signoff-5, 7223dbb |
| FP32 elements per cycle | at least 8 | 8.0 | testbench `workload` in rdu_partition-signoff-5, 7223dbb |
| Testbench runs on RTL | all pass | 12 of 12 and 2 extra (`readout_rate`, `readout_reset`) at the top | tincal_rdu-signoff-4, 765cbf7 |
| Line and branch coverage | 90% | partition 99.6% / 99.1%, top 99.8% / 99.6% | rdu_partition-signoff-5, tincal_rdu-signoff-4 |
| Mutants caught | 85% all, 70% control | partition 96.7% / 90.0%, top 100% / 95.0%; survivors listed | rdu_partition-signoff-5, tincal_rdu-signoff-4 |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | rdu_partition-signoff-5 (make-signoff-1), 7223dbb |
| Partition setup / hold | no violation | +15.4 ps (SS) / +5.7 ps (FF) | rdu_partition-signoff-5, 7223dbb |
| Partition `core_clk` latency, skew, port skew | at most 595 ps, 100 ps, 47.15 ps | 238.8 ps, 43.3 ps, 21.7 ps | rdu_partition-signoff-5, 7223dbb |
| Partition power, static drop | drop at most 1% | 74.8 mW, 0.931% | rdu_partition-signoff-5, 7223dbb |
| Partition DRC, LVS, routing | clean | pass (deck on 36 of 144 windows; 11,739 markers in 14 rules that stock blocks break too), 0 router violations | rdu_partition-signoff-5, 7223dbb |
| Partition trunk segments below M5, pin-dense cells without padding | zero | 0, 0 | make-signoff-1, 7223dbb |
| Partition outline, fill | 113.40 x 113.40 um | 113.40 x 113.40 um, 54.7% used | rdu_partition-signoff-5 |
| Block outline | 274.536 x 329.400 um | 274.536 x 329.400 um | tincal_rdu-signoff-4 (goals pass) |
| Top global route overflow | zero | 0 gcell edges, after a few congestion iterations | tincal_rdu-route-11, cd041e5 |
| Top detailed route | no violation | 0 violations at the end of the router's passes | tincal_rdu-route-11, cd041e5 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, not signed off: 26 pass; failed: slack (a stale pending row and the misses); open: clocks, electrical, record (each miss in `signoff/pending`) | tincal_rdu-signoff-6, 91a5267 (database of route-11) |
| Top setup / hold | no violation | **-23.5 ps** (SS, 12 endpoints) / functional hold passes, shift hold **-2.0 ps** (FF, 1 endpoint); reset removal passes | tincal_rdu-signoff-6, route-11 |
| Flat timing of the block | no violation | func SS setup **-23.8 ps**; func FF hold +1.0 ps; shift FF hold **-3.1 ps** | `make flat-timing`, tincal_rdu-route-11 |
| `core_clk` insertion, skew over both levels | at most 595 ps, 100 ps | 555.6 ps, **153.4 ps** (flat, SS, extracted) | `make clock-insertion`, tincal_rdu-route-11 |
| Top clock slew, port skew | 60 ps, 47.15 ps | **128.7 ps** (TT, 776 pins), **48.2 ps** (SS) | tincal_rdu-signoff-6 |
| Top power, static drop | drop at most 2% | 347.1 mW with the partitions, 1.534% | tincal_rdu-signoff-6 |
| Top DRC, LVS, routing | clean | pass (deck on 185 of 924 windows; 173,006 markers in 16 rules that stock blocks break too), LVS and routing pass | tincal_rdu-signoff-6 |
| Top slew and load | within the Liberty limits | **62 pins** over 0.32 ns at SS (worst 0.374 ns, the queue's gates), 0 over the load limit | tincal_rdu-signoff-6 |
| Top region fill | about half | strip 24.3%, column 41.3% of the free area (DR-9) | `make utilization`, tincal_rdu-route-11 |
| Cells, block | about 112,000 placed | 186,688 standard cells placed over both levels | `make vt-share`, tincal_rdu-route-11 |
| SRAM macros | 36 | 36 | tincal_rdu-signoff-4 |
| SLVT share | at most 25% | partition 20.2%, top 15.4%, block 19.0% | `make vt-share`, tincal_rdu-route-11 |
| Clock trunk segments below their layers | zero | partition 0, top **24** | `make partition-check-trunk`, `make top-check-trunk` (tincal_rdu-route-11) |
| Pin-dense cells without padding | zero | partition 0 of 8,849, top 0 of 18,480 | `make partition-check-padding`, `make top-check-padding` (tincal_rdu-route-11) |
| Shapes on reserved M7 tracks | zero | top 0 in the layout (tincal_rdu-route-11), 0 of 2,202 in the abstract (tincal_rdu-route-8) | `make top-check-tracks`, `make handoff-check` |
| Scan shift through every chain | all chains | partition 4 of 4, top 17 of 17 pass | `make scan-shift-partition` (make-signoff-1), `make scan-shift-top` (tincal_rdu-route-11) |
| No unknown control output after reset | none | none in a four-state run of the RTL | `make four-state`, make-signoff-1, repeated at f96a616 |
| Hand-off views read back | within 1 ps of sign-off | partition FF setup -1.3 ps off; top within 0.6 ps at every corner; abstracts and models match | `make handoff-check`, tincal_rdu-route-8 |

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
| `make top-eco` | the top's timing ECO alone on its routed database (threshold swaps that move no cell and no wire, `flow/tincal_rdu/eco_vt.tcl`), then its final report and GDS |
| `make top-eco-reroute` | a trial ECO that routes every signal net again (run tincal_rdu-eco-1 made timing worse; not part of `make signoff`) |
| `make top-route-trial`, `make top-finish-trial` | the top's trial route from its clock tree, with the global route's congestion allowed, then its GDS |
| `make top-grt-pdn-trial` | a global-route trial of a changed power grid on the top's clock-tree database (a trial; its database feeds no step) |
| `make partition-signoff`, `make top-signoff` | the sign-off run of one level |
| `make flat-timing`, `make clock-insertion` | flat timing of the block with every partition copy's parasitics, and `core_clk` insertion and skew over both levels |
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
- `doc/release-1.0.rst`: the release notes of 1.0, which is not made.
- `runs/`: the runs table and a record of each run that decided something.
