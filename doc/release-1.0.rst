Tincal-RDU release 1.0
======================

.. note::

   Release 1.0 is **not made**: the top ``tincal_rdu`` is not signed off,
   so no commit carries the tag ``v1.0``. These notes state what a release
   would deliver, the verdicts of the latest runs of each level, and every
   open item. The partition's figures come from the one ``make signoff``
   run from an empty build folder (commit 7223dbb); the top's from the
   flow at commit 765cbf7 on the same partition, which has not yet been
   repeated as one ``make signoff`` run at one commit.

Tincal-RDU is the exact-sum reduction unit of a training accelerator. It
adds FP32 and BF16 elements exactly into a tile of 512 long-accumulator
rows and rounds each row once, to nearest even, when the tile is read
out. Release 1.0 is to deliver the block ``tincal_rdu`` in ASAP7 for
``core_clk`` at 943 ps, with four copies of the hardened partition
``rdu_partition`` and four ``fakeram_256x128`` buffer macros. How you place,
route, time, power and test it is given in *Tincal-RDU integration guide*,
and its behaviour at the ports and registers in *Tincal-RDU interface*.

Candidate
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Partition
     - run rdu_partition-route-5 in ``make signoff`` at commit 7223dbb
       (run make-signoff-1, from an empty build folder), rebuilt with the
       same figures in run tincal_rdu-route-7
   * - Block
     - run tincal_rdu-route-8 at commit 765cbf7, on the partition's views;
       a later top, run tincal_rdu-route-11 (sign-off run
       tincal_rdu-signoff-6), trades setup (-23.5 ps against -14.2 ps) for
       the removal and most slew misses, and has no hand-off views yet
   * - Hand-off views
     - ``make handoff`` on the databases of those runs, read back by
       ``make handoff-check``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``rdu_partition``
     - rdu_partition-signoff-5 (make-signoff-1)
     - SIGNOFF PASS, 29 checks passed, not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``tincal_rdu``
     - tincal_rdu-signoff-4
     - SIGNOFF FAIL, 22 passed: routing, ir, drc and lvs pass all their
       own items and fail only on pending rows that no longer name a miss,
       and the shift mode's removal check was not yet listed; run
       tincal_rdu-signoff-5 repeats it with the pending list up to date
   * - ``tincal_rdu``
     - tincal_rdu-signoff-5
     - SIGNOFF OPEN (not signed off), 26 passed; open: slack, clocks,
       electrical, record; not applicable: frozen, antenna, rebuilt,
       faults
   * - Hand-off read-back
     - ``make handoff-check``
     - views of both levels present and read back; abstracts, pins,
       models and netlists match; the top within 0.6 ps at every corner,
       the partition's func FF setup 1.3 ps low

``signoff run --release`` was not run, since it is for a level set that
passes at both levels.

Figures
-------

Each figure comes from the run that it names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Partition (7223dbb)
     - Top (765cbf7)
   * - Setup / hold slack, worst corners
     - no violation
     - +15.4 / +5.7 ps (rdu_partition-signoff-5)
     - -14.2 / -1.3 ps; shift removal -15.5 ps (tincal_rdu-signoff-4)
   * - ``core_clk`` insertion delay and skew over both levels
     - at most 595 ps and 100 ps
     - 238.8 ps, 43.3 ps inside the partition
     - 556.6 ps, 154.5 ps (``make clock-insertion``, tincal_rdu-route-8)
   * - Port skew, ``core_clk``, SS
     - at most 47.15 ps
     - 21.7 ps
     - 47.9 ps (tincal_rdu-signoff-4)
   * - Power at TT, workload
     - none
     - 74.8 mW
     - 346.9 mW with the partitions (tincal_rdu-signoff-4)
   * - Static drop
     - at most 1% / 2%
     - 0.931%
     - 1.534% (``VDD``, tincal_rdu-signoff-4)
   * - DRC, LVS, routing
     - clean
     - pass
     - pass (tincal_rdu-signoff-4)
   * - Global route overflow
     - zero
     - 0
     - 0 (tincal_rdu-route-8)
   * - Shapes on reserved M7 tracks, layout / abstract
     - zero
     - n/a
     - 0 / 0 (``make top-check-tracks``, ``make handoff-check``)
   * - Clock trunk segments below their layers
     - zero
     - 0
     - 30 (``make top-check-trunk``, tincal_rdu-route-8)
   * - BF16 / FP32 elements per cycle
     - at least 16 / 8
     - 16 / 8
     - 16 / 8
   * - Scan chains that shift
     - all
     - 4 of 4
     - 17 of 17 (``make scan-shift-top``, tincal_rdu-route-8)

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

The rows of ``signoff/pending`` at the commit that carries these notes,
each with its figure and run:

* On the routed top: setup -14.2 ps at SS (6 endpoints), hold -1.3 ps at
  FF (1), shift-mode removal of ``core_rst_n`` -15.5 ps at FF, slew on 126
  pins at the core reset root, clock slew 127.5 ps against 60 ps, port
  skew 47.9 ps against 47.15 ps; the top has no timing ECO stage yet.
* Flat skew of 154.5 ps over both levels against 100 ps, with the header
  array's gated registers the latest sinks; 30 clock trunk segments below
  M6; fill of the top's regions below half.
* Hand-off read-back outside its 1 ps tolerance at the partition's func
  FF setup.
* Surviving mutants, listed with their status.
* In test mode, ``core_rst_n`` must be held for two ``core_clk`` edges
  (DR-13).
