Tincal-RDU release 1.0
======================

.. note::

   Release 1.0 hands off the best routed databases of both levels, and the
   block is **not signed off**: the partition passes sign-off and the top
   ends SIGNOFF OPEN. Every figure here comes from the release run
   make-signoff-2, ``make signoff`` from an empty build folder in a fresh
   clone at commit e6661bf, made in two stretches in the same build folder
   (the first was stopped in the top's detailed route, the second carried
   it on from the saved global route with the same make targets). The
   commits from e6661bf to the tag ``v1.0`` change records, documents, the
   pending list's wording, the flat timing report's path lists and two
   flow options that are off by default, so ``make signoff`` at the tag
   runs the same flow.

Tincal-RDU is the exact-sum reduction unit of a training accelerator. It
adds FP32 and BF16 elements exactly into a tile of 512 long-accumulator
rows and rounds each row once, to nearest even, when the tile is read
out. Release 1.0 delivers the block ``tincal_rdu`` in ASAP7 for
``core_clk`` at 943 ps, with four copies of the hardened partition
``rdu_partition`` and four ``fakeram_256x128`` buffer macros. How you place,
route, time, power and test it is given in *Tincal-RDU integration guide*,
and its behaviour at the ports and registers in *Tincal-RDU interface*.

What is delivered
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - Partition
     - run rdu_partition-route-6 of make-signoff-2, judged in run
       rdu_partition-signoff-6 (the same figures as run
       rdu_partition-route-5)
   * - Block
     - run tincal_rdu-route-12 of make-signoff-2 with its threshold-swap
       ECO, judged in run tincal_rdu-signoff-10 (the same figures as runs
       tincal_rdu-route-11, tincal_rdu-eco-2 and tincal_rdu-signoff-9)
   * - Hand-off views of both levels
     - ``make handoff`` on those databases of make-signoff-2: GDS, LEF abstract, Liberty at
       SS, TT and FF, final netlist, SPEF per corner, SDC of ``func`` and
       ``shift``; read back by ``make handoff-check``
   * - RTL, constraints, flow, testbench and checks
     - the repository at the tag ``v1.0``; ``make signoff`` rebuilds every
       result from it

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``rdu_partition``
     - rdu_partition-signoff-6
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``tincal_rdu``
     - tincal_rdu-signoff-10
     - SIGNOFF OPEN (not signed off), 27 checks passed; open: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   * - Hand-off read-back
     - ``make handoff-check``
     - views of both levels built and read back; abstracts, pins, models and netlists match; the top within 0.9 ps of its sign-off run at every corner, the partition's func FF setup 1.3 ps low

``signoff run --release`` was not run, since it is for a level set that
passes at both levels. The partition's row in ``runs/signoff.csv`` was
recorded with ``--record`` from run rdu_partition-signoff-5, whose
figures run rdu_partition-signoff-6 repeats; the top has no row.
Figures of the top below are of run tincal_rdu-signoff-10 and of the
project's checks in the same run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Partition
     - Top
   * - Setup / hold slack, worst corners
     - no violation
     - +15.4 ps (SS) / +5.7 ps (FF)
     - +3.3 ps (SS) / +1.0 ps (FF)
   * - Flat timing of the block
     - no violation
     - n/a
     - func setup -11.1 ps at SS (6 endpoints); hold and shift pass
   * - ``core_clk`` insertion delay and skew over both levels
     - at most 595 ps and 100 ps
     - 238.8 ps, 43.3 ps inside the partition
     - 555.6 ps, 153.4 ps (``make clock-insertion``)
   * - Clock slew, port skew of ``core_clk``
     - at most 60 ps, 47.15 ps
     - 33.9 ps, 21.7 ps
     - 128.7 ps (TT, 776 pins), 43.9 ps
   * - Slew over the Liberty limits
     - none
     - none
     - 57 pins over 0.32 ns at SS (worst 0.367 ns)
   * - Power at TT, workload
     - none
     - 74.8 mW
     - 347.1 mW with the partitions
   * - Static drop
     - at most 1% / 2%
     - 0.931%
     - 1.534% (VDD), 1.305% (VSS)
   * - DRC, LVS, routing
     - clean
     - pass
     - pass
   * - Global route overflow, detailed route violations
     - zero
     - 0, 0
     - 0, 0
   * - Shapes on reserved M7 tracks, layout / abstract
     - zero
     - n/a
     - 0 / 0 (``make top-check-tracks``, ``make handoff-check``)
   * - Clock trunk segments below their layers
     - zero
     - 0
     - 24 below M6 (``make top-check-trunk``)
   * - Pin-dense cells without padding
     - zero
     - 0 of 8,849
     - 0 of 18,480
   * - SLVT share
     - at most 25%
     - 20.2%
     - 15.6% (block 19.0%)
   * - BF16 / FP32 elements per cycle
     - at least 16 / 8
     - 16 / 8
     - 16 / 8
   * - Scan chains that shift
     - all
     - 4 of 4
     - 17 of 17

Limitations
-----------

* ``fakeram_256x128`` and ``fakeregfile_128x64`` have typical timing
  models only. The constraints derate them by 10%, and every arc of the
  timing models through them is an estimate at each corner.
* The kit has one set of extraction rules, so the SS, TT and FF parasitics
  are one extraction.
* With the kit's Liberty as it is, a timer that holds ``scan_en`` at 1
  passes no rising edge through the clock gates, and its clock-gating
  checks differ from the sign-off figures (see *Tincal-RDU integration
  guide*, "Scan and test").
* The timing models cover the functional mode only.

Open items
----------

The rows of ``signoff/pending`` at the tagged commit, each with its
figure, its cause and the attempts made, as in the README's "Open items":

* Top clock slew 128.7 ps at TT against 60 ps on 776 clock pins, mostly
  the header array's gated registers, which their clock gates drive
  directly. Cloning the gates by the spread of their registers cleared
  all but 8 pins of the estimate at global route (run tincal_rdu-trial-2)
  and is not yet routed in detail.
* Top slew: 57 pins over 0.32 ns at SS (worst 0.367 ns), on nets that need
  buffers, which the threshold-swap ECO does not add.
* Flat timing of the block: functional setup -11.1 ps at SS (6
  endpoints), all input budgets of ``ing_data`` into the ingress capture
  registers, which are clocked 79.7 ps before the budget's reference pin
  in flat timing.
* ``core_clk`` skew over both levels 153.4 ps against 100 ps; 24 clock
  trunk segments of the top below M6; fill of the top's regions below
  half.
* Hand-off read-back outside its 1 ps tolerance at the partition's func
  FF setup (1.3 ps).
* Surviving mutants, listed with their status.
* In test mode, ``core_rst_n`` must be held for two ``core_clk`` edges
  (DR-13).
